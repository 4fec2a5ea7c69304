import argparse
import os
import re
import sys

import odb

# plan targets
MACRO_ROWS = [
    # row, west macro, east macro, side its pins face
    ("R1", "map 0", "map 1", "north"),
    ("R2", "map 2", "map 3", "south"),
    ("R3", "bank 0", "bank 1", "north"),
    ("R4", "bank 2", "bank 3", "south"),
]
TABLE_PINS = "east"
LEAST_HALO = 40.0
# NW.b1 (1.8 um) between the SRAM NWell, which reaches 0.225 um past the pin
# edge, and a standard cell's, which reaches 0.39 um past the cell
NWELL_SPACE = 1.8
LEAST_WELL_KEEPOUT = NWELL_SPACE + 0.225 + 0.39
SPINE = 343.84
SCORING_CHANNEL = 393.12
WINDOW_CHANNEL = 1041.94
CHANNEL_TOLERANCE = 10.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
STRAP_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
PORT_SIDES = [
    (r"rx0_", "west"),
    (r"rx1_", "north"),
    (r"pair_", "east"),
    (r"(clk_core|clk_sys|rst_n|scan_en|test_mode)$", "south"),
]
SUPPLY_PADS = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2},
}
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10

# pins of an unrotated SRAM are on its south edge
PIN_SIDE = {"R0": "south", "MX": "north", "R180": "north", "MY": "south", "R90": "east", "R270": "west",
            "MXR90": "west", "MYR90": "east"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            sys.exit(f"cannot read settings: {error}")
        for line in lines:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, convert=str):
    if name not in settings:
        sys.exit(f"setting {name} is missing")
    try:
        return convert(settings[name])
    except ValueError:
        sys.exit(f"setting {name} = {settings[name]} cannot be read")


def macro_role(name):
    match = re.search(r"g_lane\\?\[(\d+)\\?\][/.]u_lane[/.]u_map[/.]u_macro$", name)
    if match:
        return f"map {match.group(1)}"
    match = re.search(r"u_ring_bank(\d+)[/.]u_macro$", name)
    if match:
        return f"bank {match.group(1)}"
    if re.search(r"u_calibration[/.]u_table[/.]u_macro$", name):
        return "table"
    return None


def check_settings(settings):
    orients = setting(settings, "MACRO_ROW_ORIENTS").split()
    if len(orients) != len(MACRO_ROWS):
        fail(f"MACRO_ROW_ORIENTS names {len(orients)} rows, the plan has {len(MACRO_ROWS)}")
    for (row, _, _, side), orient in zip(MACRO_ROWS, orients):
        if PIN_SIDE.get(orient) != side:
            fail(f"setting: {row} orientation {orient} turns its pins {PIN_SIDE.get(orient)}, the plan wants {side}")
    table = setting(settings, "CALIBRATION_ORIENT")
    if PIN_SIDE.get(table) != TABLE_PINS:
        fail(f"setting: calibration table orientation {table} turns its pins {PIN_SIDE.get(table)}, the plan wants {TABLE_PINS}")
    if setting(settings, "MACRO_HALO", float) < LEAST_HALO:
        fail(f"setting: MACRO_HALO {settings['MACRO_HALO']} is below {LEAST_HALO} um")
    if setting(settings, "MACRO_WELL_SPACE", float) < LEAST_WELL_KEEPOUT:
        fail(f"setting: MACRO_WELL_SPACE {settings['MACRO_WELL_SPACE']} is below {LEAST_WELL_KEEPOUT:.3f} um, "
             f"which NW.b1 needs between macro and cell wells")
    if abs(setting(settings, "SPINE_WIDTH", float) - SPINE) > 1.0:
        fail(f"setting: SPINE_WIDTH {settings['SPINE_WIDTH']} differs from {SPINE} um")
    if abs(setting(settings, "SCORING_CHANNEL", float) - SCORING_CHANNEL) > CHANNEL_TOLERANCE:
        fail(f"setting: SCORING_CHANNEL {settings['SCORING_CHANNEL']} differs from {SCORING_CHANNEL} um")
    if abs(setting(settings, "WINDOW_CHANNEL", float) - WINDOW_CHANNEL) > CHANNEL_TOLERANCE:
        fail(f"setting: WINDOW_CHANNEL {settings['WINDOW_CHANNEL']} differs from {WINDOW_CHANNEL} um")
    if setting(settings, "CORE_UTILIZATION_TARGET", float) != 53:
        fail(f"setting: CORE_UTILIZATION_TARGET {settings['CORE_UTILIZATION_TARGET']} is not 53")
    layers = (setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"setting: signal routing on {layers[0]} to {layers[1]}, the plan allows Metal1 to Metal5")


def check_utilization(block, settings, stage):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    macro_area = 0.0
    cell_area = 0.0
    unbuffered_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK":
            macro_area += area
        elif master.isCore() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
            if not master.getName().startswith("sg13g2_buf_"):
                unbuffered_area += area
    target = setting(settings, "CORE_UTILIZATION_TARGET", float)
    tolerance = setting(settings, "CORE_UTILIZATION_TOLERANCE", float)
    growth = setting(settings, "PLACED_CELL_GROWTH", float)
    measured = 100.0 * (cell_area + macro_area) / core_area
    if stage == "final":
        judged = measured
    else:
        # scan flops are in from the floorplan on, and the clock tree and repair are still to come
        judged = 100.0 * (unbuffered_area * growth + macro_area) / core_area
    print(f"utilization {measured:.1f}% measured, {judged:.1f}% judged against {target:.0f} +- {tolerance:.0f}% ({stage})")
    if abs(judged - target) > tolerance:
        fail(f"utilization {judged:.1f}% is outside {target:.0f} +- {tolerance:.0f}%")


def inside(cells, x1, y1, x2, y2):
    return [name for left, bottom, right, top, name in cells if left < x2 and x1 < right and bottom < y2 and y1 < top]


def covered(block, x1, y1, x2, y2):
    # the strip must lie inside the union of hard blockages and macros, judged
    # between every pair of neighbouring box edges
    boxes = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    boxes += [i.getBBox() for i in block.getInsts() if i.getMaster().getType() == "BLOCK"]
    boxes = [b for b in boxes if b.xMin() < x2 and x1 < b.xMax() and b.yMin() < y2 and y1 < b.yMax()]
    levels = sorted({y1, y2} | {b.yMin() for b in boxes if y1 < b.yMin() < y2}
                    | {b.yMax() for b in boxes if y1 < b.yMax() < y2})
    for low, high in zip(levels, levels[1:]):
        y = (low + high) / 2
        spans = sorted((b.xMin(), b.xMax()) for b in boxes if b.yMin() <= y < b.yMax())
        reach = x1
        for left, right in spans:
            if left <= reach:
                reach = max(reach, right)
        if reach < x2:
            return False
    return True


def well_strips(box, core, depth):
    # the four sides of a macro with their corners, clipped to the core
    x1, x2 = max(core.xMin(), box.xMin() - depth), min(core.xMax(), box.xMax() + depth)
    strips = {
        "south": (x1, max(core.yMin(), box.yMin() - depth), x2, box.yMin()),
        "north": (x1, box.yMax(), x2, min(core.yMax(), box.yMax() + depth)),
        "west": (x1, box.yMin(), box.xMin(), box.yMax()),
        "east": (box.xMax(), box.yMin(), x2, box.yMax()),
    }
    return {side: strip for side, strip in strips.items() if strip[0] < strip[2] and strip[1] < strip[3]}


def check_macros(block, settings, stage):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(setting(settings, "MACRO_HALO", float) * dbu)
    well_space = round(setting(settings, "MACRO_WELL_SPACE", float) * dbu)
    orients = setting(settings, "MACRO_ROW_ORIENTS").split()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        role = macro_role(inst.getName())
        if role is None:
            fail(f"macro {inst.getName()} has no place in the plan")
        else:
            macros[role] = inst
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isCore() and inst.isPlaced():
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
    lanes = sum(1 for role in macros if role.startswith("map"))
    if lanes not in (3, 4):
        fail(f"{lanes} map copies; this floorplan has rows for three or four")
    rows = []
    for (row, west, east, side), orient in zip(MACRO_ROWS, orients):
        # with three lanes R2 holds map copy 2 alone, west of the spine
        optional = east == "map 3" and lanes == 3
        if west not in macros or (east not in macros and not optional):
            fail(f"{row}: {west} or {east} is missing")
            continue
        placed = [(role, macros[role]) for role in (west, east) if role in macros]
        for role, inst in placed:
            if inst.getOrient() != orient:
                fail(f"{row}: {role} is {inst.getOrient()}, the settings say {orient}")
            if PIN_SIDE.get(inst.getOrient()) != side:
                fail(f"{row}: {role} has its pins {PIN_SIDE.get(inst.getOrient())}, the plan wants {side}")
            box = inst.getBBox()
            if side == "north":
                strip = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + halo)
            else:
                strip = (box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())
            if not covered(block, *strip):
                fail(f"{row}: {role} has no {halo / dbu:.0f} um keep-out on its pin edge")
            intruders = inside(cells, *strip)
            if intruders and stage != "global":
                fail(f"{row}: {len(intruders)} cells inside the keep-out of {role}, such as {intruders[0]}")
        west_box = macros[west].getBBox()
        if west_box.xMin() != core.xMin():
            fail(f"{row}: {west} does not reach the west core edge")
        spine_right = west_box.xMax() + round(SPINE * dbu)
        if east in macros:
            east_box = macros[east].getBBox()
            spine_right = east_box.xMin()
            if east_box.xMax() != core.xMax():
                fail(f"{row}: {east} does not reach the east core edge")
            if west_box.yMin() != east_box.yMin():
                fail(f"{row}: the two macros are not level")
            spine = (east_box.xMin() - west_box.xMax()) / dbu
            if abs(spine - SPINE) > 1.0:
                fail(f"{row}: spine gap {spine:.2f} um, the plan has {SPINE:.0f}")
        rows.append((row, west_box.yMin(), west_box.yMax(), west_box.xMax(), spine_right))
    if len(rows) == len(MACRO_ROWS):
        r1, r2, r3, r4 = rows
        if r1[1] != core.yMin():
            fail("R1 is not at the south core edge")
        if r4[2] != core.yMax():
            fail("R4 is not at the north core edge")
        # the channels share the height left by the rows as planned
        scoring = (r2[1] - r1[2]) / dbu
        window = (r4[1] - r3[2]) / dbu
        share = SCORING_CHANNEL / (SCORING_CHANNEL + WINDOW_CHANNEL)
        planned = share * (scoring + window)
        if abs(scoring - planned) > CHANNEL_TOLERANCE:
            fail(f"scoring channel {scoring:.1f} um, the plan's share of the channels is {planned:.1f} um")
        gap = r3[1] - r2[2]
        if gap != well_space or gap < NWELL_SPACE * dbu:
            fail(f"well gap between R2 and R3 {gap / dbu:.3f} um, the settings ask {well_space / dbu:.3f} um and NW.b1 at least {NWELL_SPACE} um")
        if not covered(block, core.xMin(), r2[2], r2[3], r3[1]):
            fail("the well gap between R2 and R3 has no hard blockage west of the spine")
        if len({r[3] for r in rows}) != 1 or max(r[4] for r in rows) - min(r[4] for r in rows) > dbu:
            fail("the spine gaps do not line up")
        print(f"{lanes} lanes, macro rows at {', '.join(f'{r[0]} {r[1] / dbu:.2f}' for r in rows)} um, "
              f"scoring channel {scoring:.1f} um, window channel {(r4[1] - r3[2]) / dbu:.1f} um")
    for role, inst in sorted(macros.items()):
        for side, strip in well_strips(inst.getBBox(), core, well_space).items():
            if not covered(block, *strip):
                fail(f"{role}: no hard keep-out of {well_space / dbu:.2f} um at its {side} edge or corners, "
                     f"({strip[0] / dbu:.2f}, {strip[1] / dbu:.2f}) to ({strip[2] / dbu:.2f}, {strip[3] / dbu:.2f})")
            intruders = inside(cells, *strip)
            if intruders and stage != "global":
                fail(f"{role}: {len(intruders)} cells within {well_space / dbu:.2f} um of its {side} edge, such as {intruders[0]}")
    table = macros.get("table")
    if table is None:
        fail("calibration table is missing")
        return
    orient = setting(settings, "CALIBRATION_ORIENT")
    if table.getOrient() != orient or PIN_SIDE.get(table.getOrient()) != TABLE_PINS:
        fail(f"calibration table is {table.getOrient()}, its pins must face {TABLE_PINS}")
    box = table.getBBox()
    if box.xMin() != core.xMin():
        fail("calibration table is not at the west end")
    if len(rows) == len(MACRO_ROWS) and not (box.yMin() >= rows[2][2] and box.yMax() <= rows[3][1]):
        fail("calibration table is not in the window channel")
    if not covered(block, box.xMax(), box.yMin(), box.xMax() + halo, box.yMax()):
        fail(f"calibration table has no {halo / dbu:.0f} um keep-out on its pin edge")


def pad_side(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pads(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pads = [it.getInst() for it in bterm.getNet().getITerms()
                if it.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            fail(f"port {name} reaches {len(pads)} pad cells")
            continue
        wanted = next((side for pattern, side in PORT_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            fail(f"port {name} has no side in the plan")
        elif pad_side(block, pads[0]) != wanted:
            fail(f"port {name} is on the {pad_side(block, pads[0])} side, the plan puts it {wanted}")
    found = {side: {} for side in SUPPLY_PADS}
    ring = {side: [] for side in SUPPLY_PADS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("PAD", "PAD_POWER", "PAD_SPACER", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT"):
            continue
        if master.getName() == "sg13g2_Corner" or not master.getName().startswith("sg13g2_"):
            continue
        side = pad_side(block, inst)
        ring[side].append(inst)
        if master.getName() in SUPPLY_PADS["west"]:
            found[side][master.getName()] = found[side].get(master.getName(), 0) + 1
    for side, wanted in SUPPLY_PADS.items():
        if found[side] != wanted:
            fail(f"{side} side has supply pads {found[side]}, the plan wants {wanted}")
        vertical = side in ("west", "east")
        ordered = sorted(ring[side], key=lambda i: i.getBBox().yMin() if vertical else i.getBBox().xMin())
        for first, second in zip(ordered, ordered[1:]):
            supply = [i.getMaster().getName() in SUPPLY_PADS["west"] for i in (first, second)]
            if all(supply):
                fail(f"supply pads {first.getName()} and {second.getName()} abut")


def check_grid(block):
    dbu = block.getDbUnitsPerMicron()
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is missing")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                length = max(box.getDX(), box.getDY()) / dbu
                if length > 50.0:
                    layer = box.getTechLayer().getName()
                    straps.setdefault(layer, []).append(box)
    layers = set(straps)
    if layers - STRAP_LAYERS:
        fail(f"supply straps on {sorted(layers - STRAP_LAYERS)}, the plan has {sorted(STRAP_LAYERS)}")
    if STRAP_LAYERS - layers:
        fail(f"no supply straps on {sorted(STRAP_LAYERS - layers)}")
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK" or inst.getOrient() not in ("R0", "MX"):
            continue
        box = inst.getBBox()
        crossing = [s for s in straps.get("Metal5", [])
                    if min(s.xMax(), box.xMax()) - max(s.xMin(), box.xMin()) > 0.9 * box.getDX()
                    and box.yMin() < s.yMin() and s.yMax() < box.yMax()]
        if len(crossing) < 4:
            fail(f"macro {inst.getName()} is crossed by {len(crossing)} Metal5 straps")
    print("grid straps: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(straps.items())))


def check_routing(block):
    top = block.getDataBase().getTech().findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                if layer.getRoutingLevel() > top:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break
            operation = decoder.next()


def check_scan(block, settings):
    chains = int(settings.get("SCAN_CHAINS", "0"))
    if chains == 0:
        print("scan: not inserted by this flow yet")
        return
    if chains != SCAN_CHAINS:
        fail(f"setting: SCAN_CHAINS {chains}, the plan has {SCAN_CHAINS}")
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df|sg13g2_dfrb", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    lengths = []
    for index in range(chains):
        length, error = trace_chain(block, index)
        if error:
            fail(f"scan chain {index}: {error}")
        lengths.append(length)
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of {flops} scan flops")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan chains {lengths}, spread {100 * spread:.1f}%")
        if spread > SCAN_BALANCE:
            fail(f"scan chains differ by {100 * spread:.1f}%, more than {100 * SCAN_BALANCE:.0f}%")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(64):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_IOPadIn":
            bterms = inst.findITerm("pad").getNet().getBTerms()
            return bterms[0].getName() if bterms else None
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def trace_chain(block, index):
    # walk back from the pad of pair_data[index] through the scan mux to rx0_data[index]
    bterm = block.findBTerm(f"pair_data[{index}]")
    if bterm is None:
        return 0, "no port pair_data"
    pad = next((it.getInst() for it in bterm.getNet().getITerms()
                if it.getInst().getMaster().getName().startswith("sg13g2_IOPad")), None)
    if pad is None:
        return 0, "pair_data reaches no pad"
    net = pad.findITerm("c2p").getNet()
    mux = driver_of(net)
    # repair may buffer the long wire from the mux to its pad
    while mux is not None and mux.getInst().getMaster().getName().startswith("sg13g2_buf"):
        mux = driver_of(mux.getInst().findITerm("A").getNet())
    if mux is None or not mux.getInst().getMaster().getName().startswith("sg13g2_mux2"):
        return 0, "pair_data has no scan mux"
    net = mux.getInst().findITerm("A1").getNet()
    length = 0
    latches = 0
    clocks = []
    seen = set()
    while True:
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return length, "chain is broken"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_IOPadIn":
            start = [b.getName() for b in inst.findITerm("pad").getNet().getBTerms()]
            if start != [f"rx0_data[{index}]"]:
                return length, f"chain starts on {start}"
            break
        if inst.getName() in seen:
            return length, "chain loops"
        seen.add(inst.getName())
        if master.startswith("sg13g2_sdf"):
            if length == 0 and "stage1" in inst.getName():
                return length, f"chain ends on the synchronizer stage {inst.getName()}"
            clock = clock_port(inst.findITerm("CLK").getNet())
            if not clocks or clocks[-1] != clock:
                clocks.append(clock)
            length += 1
            net = inst.findITerm("SCD").getNet()
        elif master.startswith("sg13g2_dllrq"):
            latches += 1
            net = inst.findITerm("D").getNet()
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
            net = inst.findITerm("A").getNet()
        else:
            return length, f"chain passes {inst.getName()} ({master})"
    if None in clocks:
        return length, "a flop is clocked from neither clock pad"
    if len(clocks) > 2:
        return length, f"chain changes clock {len(clocks) - 1} times"
    if clocks and (clocks[-1] != "clk_sys" or clocks[0] != "clk_core"):
        return length, f"chain runs from {clocks[-1]} to {clocks[0]}, not from clk_sys to clk_core"
    if len(clocks) == 2 and latches != 1:
        return length, f"chain changes clock with {latches} lock-up latches"
    return length, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--stage", choices=("global", "placed", "final"), default="placed")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if not os.path.isfile(args.odb):
        sys.exit(f"cannot read {args.odb}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        sys.exit(f"cannot read {args.odb}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"cannot read {args.odb}: no design")
    block = chip.getBlock()

    check_settings(settings)
    check_utilization(block, settings, args.stage)
    check_macros(block, settings, args.stage)
    check_pads(block)
    check_grid(block)
    check_routing(block)
    check_scan(block, settings)

    if failures:
        sys.exit(f"{len(failures)} floorplan checks failed")
    print("floorplan checks passed")


main()
