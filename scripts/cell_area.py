import argparse
import csv
import os
import re
import sys

import odb

# stage databases in flow order
# The scan swap rewrites 2_1_floorplan in place, so it holds the scan flops.
STAGES = ["1_synth", "2_1_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "5_4_eco",
          "6_1_fill", "6_final"]

CLASSES = [
    ("synth", "synthesized logic"),
    ("scan_flops", "scan: flops grown to scan flops"),
    ("scan_latches", "scan: lock-up latches and their ties"),
    ("scan_enable", "scan: scan-enable buffers"),
    ("tie", "tie cells"),
    ("clock_builder", "clock tree: tree builder buffers"),
    ("clock_dummy", "clock tree: dummy loads"),
    ("clock_sys", "clock tree: clk_sys trunk, branches, delays"),
    ("clock_slew", "clock tree: slew buffers"),
    ("clock_feed", "clock tree: memory and clock gate feeds"),
    ("reset", "reset trees"),
    ("hold_tree", "hold buffers: post-tree repair"),
    ("hold_route", "hold buffers: global-route repair"),
    ("hold_eco", "hold buffers: ECO"),
    ("repair_place", "repair buffers: placement"),
    ("repair_tree", "repair buffers: post-tree"),
    ("repair_route", "repair buffers: global route"),
    ("sizing_place", "sizing: placement repair"),
    ("sizing_tree", "sizing: post-tree repair"),
    ("sizing_route", "sizing: global-route repair"),
    ("eco_clock", "ECO: clock sink buffers"),
    ("eco_macro", "ECO: macro pin buffers"),
    ("eco_repair", "ECO: repair buffers"),
    ("sizing_eco", "ECO: sizing"),
    ("sizing_pins", "macro-pin stage: sizing"),
    ("antenna_memory", "antenna diodes: memory pins"),
    ("antenna_repair", "antenna diodes: antenna repair"),
]
LABELS = dict(CLASSES)

# names and masters of the cells each stage adds, first match wins
BUFFER = r"sg13g2_buf_\d+"
DELAY = r"sg13g2_(buf_\d+|dlygate\w+)"
TIE = r"sg13g2_tie(hi|lo)"
DIODE = r"sg13g2_antenna\w*"
LOGIC = r"sg13g2_(?!tie|antenna|fill|decap)\w+"
# the resizer's own names, without the hold buffers
REPAIR_BUFFER = r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length|gain|input|output)\d+"
CLONE = r"clone_?\d+"
ANTENNA = r"ANTENNA_.+"
NEW_CELLS = {
    "1_synth": [
        (r".*", TIE, "tie"),
        (r".*", r".*", "synth"),
    ],
    "2_1_floorplan": [
        (r".*", TIE, "tie"),
    ],
    "3_3_place_gp": [
        (r"scan_lockup_\d+", r"sg13g2_dllrq_\d+", "scan_latches"),
        (r"scan_lockup_\d+_tie", TIE, "scan_latches"),
        (r"scan_enable_\d+_\d+_buffer", BUFFER, "scan_enable"),
        (r"tie_merge_\d+", TIE, "tie"),
    ],
    "3_place": [
        (REPAIR_BUFFER, BUFFER, "repair_place"),
        (CLONE, LOGIC, "repair_place"),
    ],
    "4_cts": [
        (r"clkbuf_.+", BUFFER, "clock_builder"),
        (r"clkload\d+", r"sg13g2_(buf|inv)_\d+", "clock_dummy"),
        (r"clk_sys_(trunk|centre|west|north|east)_buffer", BUFFER, "clock_sys"),
        (r"clk_sys_(west|north|east)_delay_\d+", DELAY, "clock_sys"),
        (r"clock_slew_\d+_buffer", BUFFER, "clock_slew"),
        (r"(memory|gate)_clock_\d+_buffer", BUFFER, "clock_feed"),
        (r"reset_tree_.+", BUFFER, "reset"),
        (r"hold\d+", DELAY, "hold_tree"),
        (REPAIR_BUFFER, BUFFER, "repair_tree"),
        (CLONE, LOGIC, "repair_tree"),
    ],
    "5_1_grt": [
        (r"memory_antenna_\d+", DIODE, "antenna_memory"),
        (ANTENNA, DIODE, "antenna_repair"),
        (r"hold\d+", DELAY, "hold_route"),
        (REPAIR_BUFFER, BUFFER, "repair_route"),
        (CLONE, LOGIC, "repair_route"),
    ],
    "5_route": [
        (ANTENNA, DIODE, "antenna_repair"),
    ],
    "5_4_eco": [
        (r"eco_clock_\d+_\d+_buffer\d*", BUFFER, "eco_clock"),
        (r"eco_macro_pin_\d+_\d+_buffer\d*", BUFFER, "eco_macro"),
        (ANTENNA, DIODE, "antenna_repair"),
        (r"hold\d+", DELAY, "hold_eco"),
        (REPAIR_BUFFER, BUFFER, "eco_repair"),
        (CLONE, LOGIC, "eco_repair"),
    ],
    "6_1_fill": [
        (ANTENNA, DIODE, "antenna_repair"),
    ],
    "6_final": [],
}

# stages that may change a cell's master, and where the change counts
SIZING = {
    "3_place": "sizing_place",
    "4_cts": "sizing_tree",
    "5_1_grt": "sizing_route",
    "5_4_eco": "sizing_eco",
    "6_1_fill": "sizing_pins",
}

RESIZING_RULE = ("resizing: a cell counts at its size in the stage that added it, and each later change of size "
                 "counts, as the area difference, to the row of the stage that made it, whose cells are the "
                 "cells resized (a name that leaves the database and returns counts from its return)")


def stop(message):
    sys.exit(f"CELL AREA FAIL: {message}")


def standard_cell(master):
    # as the utilization check counts them
    return (master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")
            and not re.search(r"fill|decap", master.getName()))


def read_stage(path, areas):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"cannot read {path}: no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not standard_cell(master):
            continue
        cells[inst.getName()] = master.getName()
        areas.setdefault(master.getName(), master.getWidth() * master.getHeight() / dbu / dbu)
    odb.dbDatabase.destroy(db)
    return cells


def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]


def new_cell_class(stage, name, master):
    for name_pattern, master_pattern, key in NEW_CELLS[stage]:
        if (re.fullmatch(name_pattern, leaf(name)) or re.fullmatch(name_pattern, name)) \
                and re.fullmatch(master_pattern, master):
            return key
    return None


def sizing_class(stage, old, new):
    if stage == "2_1_floorplan":
        # scan_replace keeps the flop's name and swaps its master
        if re.fullmatch(r"sg13g2_df\w+", old) and re.fullmatch(r"sg13g2_sdf\w+", new):
            return "scan_flops"
        return None
    return SIZING.get(stage)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--results", help="folder of the earlier stages, by default that of --odb")
    parser.add_argument("--stage", help="stage of --odb, by default its file name")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    if os.path.exists(args.csv):
        os.remove(args.csv)
    stage = args.stage or os.path.splitext(os.path.basename(args.odb))[0]
    if stage not in STAGES:
        stop(f"{args.odb} is not a stage database ({', '.join(STAGES)}); give its stage with --stage")
    results = args.results or os.path.dirname(os.path.abspath(args.odb))
    stages = STAGES[:STAGES.index(stage) + 1]
    paths = [os.path.join(results, f"{name}.odb") for name in stages[:-1]] + [args.odb]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        stop(f"missing stage databases: {', '.join(missing)}")

    areas = {}
    history = [read_stage(path, areas) for path in paths]
    final = history[-1]

    # origin and resizing of every cell
    cells = {key: 0 for key in LABELS}
    area = {key: 0.0 for key in LABELS}
    unclassified = []
    for name in sorted(final):
        origin = len(history) - 1
        while origin > 0 and name in history[origin - 1]:
            origin -= 1
        first = history[origin][name]
        key = new_cell_class(stages[origin], name, first)
        if key is None:
            unclassified.append(f"{name} ({first}, new in {stages[origin]})")
        else:
            cells[key] += 1
            area[key] += areas[first]
        for index in range(origin + 1, len(history)):
            old, new = history[index - 1][name], history[index][name]
            if old == new:
                continue
            key = sizing_class(stages[index], old, new)
            if key is None:
                unclassified.append(f"{name} ({old} to {new} in {stages[index]})")
            else:
                cells[key] += 1
                area[key] += areas[new] - areas[old]

    if unclassified:
        for entry in unclassified[:50]:
            print(f"CELL AREA FAIL: {entry} cannot be classified")
        stop(f"{len(unclassified)} without a class (cells or changes of size), among {len(final)} standard cells")

    total = sum(areas[master] for master in final.values())
    counted = sum(area.values())
    if abs(counted - total) > 0.01:
        stop(f"the classes add up to {counted:.2f} um2, the database holds {total:.2f} um2")
    added = sum(cells[key] for key in LABELS if not key.startswith(("sizing", "scan_flops")))
    if added != len(final):
        stop(f"the classes hold {added} cells, the database {len(final)}")

    rows = [(LABELS[key], cells[key], area[key], 100.0 * area[key] / total) for key, _ in CLASSES]
    rows.append(("total", len(final), total, 100.0))
    print(f"database {args.odb}, stage {stage}")
    print(f"stages read: {' '.join(stages)}")
    print(RESIZING_RULE)
    width = max(len(row[0]) for row in rows)
    print(f"{'class':<{width}}  {'cells':>6}  {'area um2':>11}  {'share %':>7}")
    for label, count, value, share in rows:
        print(f"{label:<{width}}  {count:>6}  {value:>11.1f}  {share:>7.2f}")

    folder = os.path.dirname(os.path.abspath(args.csv))
    os.makedirs(folder, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "cells", "area_um2", "share_pct"])
        for label, count, value, share in rows:
            writer.writerow([label, count, f"{value:.2f}", f"{share:.3f}"])
    print(f"CELL AREA DONE: {len(final)} standard cells of {total:.1f} um2, every one classified, and the classes "
          f"add up to {counted:.1f} um2 (table in {args.csv})")


main()
