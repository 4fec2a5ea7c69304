import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True, help="folder for the pictures")
parser.add_argument("--kind", action="append", choices=("placement", "routing", "eco"),
                    help="picture to write, placement and routing by default")
parser.add_argument("--start", help="start database of an ECO, whose cells the eco picture greys out")
parser.add_argument("--pixels", type=int, default=1800, help="pixels across the die, half in the routing panels")
parser.add_argument("--min-layer", default="Metal2")
parser.add_argument("--max-layer", default="Metal5")
args = parser.parse_args()
kinds = args.kind or ["placement", "routing"]


def fail(message):
    print(f"PICTURES FAIL: {message}")
    sys.exit(1)


# units of the core, matched on the path below u_core
LANE_COLOURS = ["#e53935", "#ff8a80", "#c2185b", "#f06292", "#b71c1c", "#ffcdd2"]
UNITS = [
    ("receivers", "#1b5e20", r"u_receiver\d+/"),
    ("receive FIFOs", "#43a047", r"u_rx_fifo\d+/"),
    ("calibration", "#9ccc65", r"u_calibration/"),
    ("reorder queues", "#00897b", r"u_reorder\d+/"),
    ("time merge", "#80cbc4", r"u_time_merge/"),
    ("window former", "#1565c0", r"u_window_former/"),
    ("window loader", "#64b5f6", r"u_window_loader/"),
    ("ring bank wrappers", "#283593", r"u_ring_bank\d+/"),
    ("scoring lane", None, r"u_scoring_array/g_lane\\?\[(\d+)\\?\][./]u_lane/"),
    ("scoring crossbar and control", "#7b1f1f", r"u_scoring_array/(?!g_map_row)"),
    ("policy unit", "#ff9800", r"u_policy_unit/"),
    ("record builder", "#ffd600", r"u_record_builder/"),
    ("pair FIFO", "#bcaaa4", r"u_pair_fifo/"),
    ("pair transmitter", "#6d4c41", r"u_pair_transmitter/"),
    ("configuration registers", "#7b1fa2", r"u_config_regs/"),
    ("MBIST engine and stages", "#ce93d8",
     r"(u_mbist_engine|u_mbist_stage_r\d+|u_scoring_array/g_map_row\\?\[\d+\\?\][./]u_mbist_stage)/"),
    ("resets, synchronizers and glue", "#9e9e9e",
     r"(u_reset_\w+|u_\w+_synchronizer|u_sys_reset_control)/|_\d+_$"),
]
SCAN = ("scan muxes, lock-ups and enable buffers", "#b0bec5",
        r"(u_scan_mux\d+|scan_lockup_\d+(_tie)?|scan_enable_\d+_\d+_buffer)$")

# cells outside the units are known by the names that OpenROAD's repair and
# clock tree and the flow's own scripts give them, so that a cell of a unit
# missing from the list fails the picture instead of passing as inserted
INSERTED = ("clock and reset trees, repair, diodes and ties", "#212121",
            r"(clkbuf_|clkload|clk_sys_|clock_slew_|gate_clock_|memory_clock_|reset_tree_|eco_|eco1_|tie_merge_"
            r"|memory_antenna_|ANTENNA_|fanout|wire|hold|load_slew|max_length|max_cap|rebuffer|split|clone_"
            r"|place|input|output|delaybuf|PHY_|TAP_|TIEOFF_)")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")
LAYER_COLOURS = ["#1565c0", "#c62828", "#2e7d32", "#6a1b9a", "#ef6c00", "#00838f"]


def macro_role(name):
    match = re.search(r"g_lane\\?\[(\d+)\\?\][/.]u_lane[/.]u_map[/.]u_macro$", name)
    if match:
        return f"map {match.group(1)}"
    match = re.search(r"u_ring_bank(\d+)[/.]u_macro$", name)
    if match:
        return f"bank {match.group(1)}"
    if re.search(r"u_calibration[/.]u_table[/.]u_macro$", name):
        return "calibration table"
    return None


def classify(name, master):
    if name.startswith("u_core/"):
        path = name[len("u_core/"):]
        for label, fill, pattern in UNITS:
            match = re.match(pattern, path)
            if match and fill is None:
                lane = int(match.group(1))
                return f"{label} {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)]
            if match:
                return label, fill
        if "/" in path:
            return None
    else:
        path = name
        if re.match(SCAN[2], path):
            return SCAN[:2]
    if master.startswith(TIES) or re.match(INSERTED[2], path):
        return INSERTED[:2]
    return None


# database
if not os.path.isfile(args.odb):
    fail(f"cannot read {args.odb}: no such file")

# read_db aborts the whole process on a file that is not a database, so
# the header is checked first
with open(args.odb, "rb") as handle:
    if handle.read(8) != b"EHTABDAN":
        fail(f"cannot read {args.odb}: not an OpenDB database")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"cannot read {args.odb}: no design")
block = db.getChip().getBlock()
tech = db.getTech()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
core = block.getCoreArea()
core_box = kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax())

macros = []
pads = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    bbox = inst.getBBox()
    box = kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if master.getType() == "BLOCK":
        role = macro_role(inst.getName())
        if role is None:
            fail(f"macro {inst.getName()} has no role")
        macros.append((role, box))
    elif master.getType().startswith("PAD") or master.getType() == "COVER":
        pads.append(box)
    elif master.isCore() and inst.isPlaced() and not master.getName().startswith(PHYSICAL):
        cells.append((inst.getName(), master.getName(), box))
if not cells:
    fail(f"{args.odb} has no placed standard cells")


class Picture:
    def __init__(self, pixel):
        self.pixel = pixel
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / microns
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()

    # layers are drawn in the order they are made, the first on top
    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((index, fill, frame or fill, width))
        return self.top.shapes(index)

    # text of the given height in pixels, placed by its lower left corner
    def text(self, shapes, words, x, y, height):
        region = self.font.text(words, self.layout.dbu, height * self.pixel / microns)
        box = region.bbox()
        shapes.insert(region.moved(round(x - box.left), round(y - box.bottom)))

    # a label centred in a box, along its longer side and shrunk to fit
    def label(self, shapes, words, box, height):
        region = self.font.text(words, self.layout.dbu, height * self.pixel / microns)
        if box.height() > box.width():
            region.transform(kdb.Trans.R90)
        size = region.bbox()
        shrink = min(1.0, 0.9 * box.width() / size.width(), 0.9 * box.height() / size.height())
        region.transform(kdb.ICplxTrans(shrink))
        centre = region.bbox().center()
        shapes.insert(region.moved(box.center().x - centre.x, box.center().y - centre.y))

    def save(self, path, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        # the view draws the last layer of its list on top
        for index, fill, frame, width in reversed(self.styles):
            style = lay.LayerPropertiesNode()
            style.source_layer_index = index
            style.source_cellview = cellview
            style.frame_color = 0xff000000 | int(frame.lstrip("#"), 16)
            if fill:
                style.fill_color = 0xff000000 | int(fill.lstrip("#"), 16)
                style.dither_pattern = 0
            else:
                style.dither_pattern = 1
            style.width = width
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        width = round(box.width() / self.pixel)
        height = round(box.height() / self.pixel)
        view.save_image_with_options(path, width, height, 0, 1, 0, box.to_dtype(self.layout.dbu), False)
        print(f"wrote {path}, {width} x {height} pixels, {os.path.getsize(path) / 1024:.0f} KiB")


def draw_frame(picture, shapes, move, label_height):
    shapes["outline"].insert(die_box.transformed(move))
    shapes["core"].insert(core_box.transformed(move))
    for box in pads:
        shapes["pad"].insert(box.transformed(move))
    for role, box in macros:
        box = box.transformed(move)
        shapes["macro"].insert(box)
        picture.label(shapes["text"], role, box, label_height)


def placement_picture(path):
    picture = Picture(die_box.width() / args.pixels)
    pixel = picture.pixel
    shapes = {"text": picture.layer("#000000")}
    shapes["outline"] = picture.layer(None, "#000000", width=2)
    shapes["macro"] = picture.layer("#f2f2f2", "#000000", width=2)
    shapes["core"] = picture.layer(None, "#606060")

    units = {}
    unknown = []
    for name, master, box in cells:
        unit = classify(name, master)
        if unit is None:
            unknown.append(name)
            continue
        if unit not in units:
            units[unit] = [picture.layer(unit[1]), 0]
        units[unit][0].insert(box)
        units[unit][1] += 1
    for name in unknown[:10]:
        print(f"no unit for {name}")
    if unknown:
        fail(f"{len(unknown)} standard {'cell belongs' if len(unknown) == 1 else 'cells belong'} to no known unit")
    shapes["pad"] = picture.layer("#dddddd", "#909090")
    draw_frame(picture, shapes, kdb.Trans(), 26)

    # legend
    x = die_box.right + 40 * pixel
    y = die_box.top - 30 * pixel
    lines = [f"{block.getName()}, {os.path.basename(args.odb)}",
             f"die {die_box.width() / microns:,.0f} x {die_box.height() / microns:,.0f} um, "
             f"core {core_box.width() / microns:,.0f} x {core_box.height() / microns:,.0f} um",
             f"{len(cells):,} standard cells"]
    for words in lines:
        picture.text(shapes["text"], words, x, y, 20)
        y -= 30 * pixel
    y -= 20 * pixel
    order = [label for label, _, _ in UNITS] + [SCAN[0], INSERTED[0]]
    for label, fill in sorted(units, key=lambda unit: (order.index(unit[0].rstrip("0123456789 ")), unit[0])):
        swatch, count = units[(label, fill)]
        swatch.insert(kdb.Box(round(x), round(y), round(x + 26 * pixel), round(y + 18 * pixel)))
        picture.text(shapes["text"], f"{label} ({count:,})", x + 38 * pixel, y, 18)
        y -= 30 * pixel
    y -= 20 * pixel
    picture.text(shapes["text"], "500 um", x, y, 18)
    shapes["text"].insert(kdb.Box(round(x), round(y - 16 * pixel), round(x) + 500 * microns, round(y - 10 * pixel)))

    picture.save(path, picture.top.bbox().enlarged(round(10 * pixel)))


def routing_layers():
    low = tech.findLayer(args.min_layer)
    high = tech.findLayer(args.max_layer)
    if low is None or high is None or low.getType() != "ROUTING" or high.getType() != "ROUTING":
        fail(f"no routing layers {args.min_layer} to {args.max_layer} in the technology")
    return [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"
            and low.getRoutingLevel() <= layer.getRoutingLevel() <= high.getRoutingLevel()]


# signal wire segments by layer, each widened to the layer's width
def signal_segments(layers):
    segments = {layer.getName(): [] for layer in layers}
    lengths = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                previous = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None and point != previous:
                    layer = decoder.getLayer()
                    name = layer.getName()
                    lengths[name] = lengths.get(name, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if name in segments:
                        half = layer.getWidth() // 2
                        segments[name].append(kdb.Box(min(point[0], previous[0]) - half,
                                                      min(point[1], previous[1]) - half,
                                                      max(point[0], previous[0]) + half,
                                                      max(point[1], previous[1]) + half))
                previous = point
            operation = decoder.next()
    return segments, lengths


def supply_shapes(layers):
    shapes = {layer.getName(): [] for layer in layers}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in shapes:
                    shapes[box.getTechLayer().getName()].append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def routing_picture(path):
    layers = routing_layers()
    segments, lengths = signal_segments(layers)
    for name in sorted(lengths, key=lambda name: tech.findLayer(name).getNumber()):
        print(f"{name}: {lengths[name] / microns / 1000:.1f} mm of signal wire")
    if not any(segments.values()):
        fail(f"{args.odb} has no signal wires on {args.min_layer} to {args.max_layer}")
    straps = supply_shapes(layers)

    # one panel a layer, two panels a row
    columns = 2
    rows = (len(layers) + columns - 1) // columns
    picture = Picture(columns * die_box.width() / args.pixels)
    pixel = picture.pixel
    gap = round(30 * pixel)
    title = round(36 * pixel)
    shapes = {"text": picture.layer("#000000")}
    shapes["outline"] = picture.layer(None, "#000000")
    shapes["macro"] = picture.layer(None, "#000000", width=2)
    shapes["core"] = picture.layer(None, "#606060")
    wires = [picture.layer(LAYER_COLOURS[i % len(LAYER_COLOURS)]) for i in range(len(layers))]
    shapes["strap"] = picture.layer("#e6e6e6")
    shapes["pad"] = picture.layer(None, "#b0b0b0")
    for i, layer in enumerate(layers):
        name = layer.getName()
        move = kdb.Trans((i % columns) * (die_box.width() + gap) - die_box.left,
                         (rows - 1 - i // columns) * (die_box.height() + gap + title) - die_box.bottom)
        for box in segments[name]:
            wires[i].insert(box.transformed(move))
        for box in straps[name]:
            shapes["strap"].insert(box.transformed(move))
        draw_frame(picture, shapes, move, 18)
        corner = die_box.transformed(move)
        swatch = kdb.Box(corner.left, corner.top + round(12 * pixel), corner.left + round(26 * pixel),
                         corner.top + round(30 * pixel))
        wires[i].insert(swatch)
        words = f"{name}, {lengths.get(name, 0) / microns / 1000:,.0f} mm of signal wire"
        picture.text(shapes["text"], words, swatch.right + 12 * pixel, swatch.bottom, 18)
    words = f"{block.getName()}, {os.path.basename(args.odb)}: signal and clock wires by layer, supply straps in grey"
    picture.text(shapes["text"], words, 0, rows * (die_box.height() + gap + title) + 10 * pixel, 20)
    picture.save(path, picture.top.bbox().enlarged(round(10 * pixel)))


# the cells that an ECO added, over the start database's cells in grey, on
# the whole die and around the added cells
def eco_picture(path):
    if not args.start or not os.path.isfile(args.start):
        fail(f"the eco picture needs the start database, {args.start} is not a file")
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start_names = {inst.getName() for inst in start_db.getChip().getBlock().getInsts()}
    added = [(name, master, box) for name, master, box in cells if name not in start_names]
    if not added:
        fail(f"{args.odb} adds no standard cell to {args.start}")
    area = kdb.Box()
    for _, _, box in added:
        area += box
    area = area.enlarged(round(60 * microns))
    for picture_path, view_box, pixels in ((path, die_box, args.pixels),
                                           (path.replace(".png", "_zoom.png"), area, args.pixels)):
        picture = Picture(view_box.width() / pixels)
        shapes = {"text": picture.layer("#000000")}
        shapes["outline"] = picture.layer(None, "#000000", width=2)
        shapes["macro"] = picture.layer("#f2f2f2", "#000000", width=2)
        shapes["core"] = picture.layer(None, "#606060")
        units = {}
        for name, master, box in added:
            unit = classify(name, master)
            if unit is None:
                fail(f"added cell {name} belongs to no known unit")
            if unit not in units:
                units[unit] = [picture.layer(unit[1] if unit[0] != INSERTED[0] else "#ff1744"), 0]
            units[unit][0].insert(box)
            units[unit][1] += 1
        start_cells = picture.layer("#d0d0d0")
        for name, master, box in cells:
            if name in start_names and box.overlaps(view_box):
                start_cells.insert(box)
        shapes["pad"] = picture.layer("#dddddd", "#909090")
        draw_frame(picture, shapes, kdb.Trans(), 26)
        pixel = picture.pixel
        x = view_box.right + 40 * pixel
        y = view_box.top - 30 * pixel
        picture.text(shapes["text"], f"{len(added):,} cells added to {os.path.basename(args.start)}", x, y, 20)
        y -= 50 * pixel
        for (label, fill), (swatch, count) in sorted(units.items()):
            swatch.insert(kdb.Box(round(x), round(y), round(x + 26 * pixel), round(y + 18 * pixel)))
            picture.text(shapes["text"], f"{label} ({count:,})", x + 38 * pixel, y, 18)
            y -= 30 * pixel
        scale = 500 if view_box is die_box else 50
        y -= 20 * pixel
        picture.text(shapes["text"], f"{scale} um", x, y, 18)
        shapes["text"].insert(kdb.Box(round(x), round(y - 16 * pixel), round(x) + scale * microns, round(y - 10 * pixel)))
        frame = picture.top.bbox() & view_box.enlarged(round(600 * pixel)) if view_box is not die_box else picture.top.bbox()
        picture.save(picture_path, frame.enlarged(round(10 * pixel)))


os.makedirs(args.out, exist_ok=True)
if "placement" in kinds:
    placement_picture(os.path.join(args.out, "placement_units.png"))
if "routing" in kinds:
    routing_picture(os.path.join(args.out, "routing_layers.png"))
if "eco" in kinds:
    eco_picture(os.path.join(args.out, "eco_cells.png"))
