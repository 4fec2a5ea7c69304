import os
import re
import sys
import time

import pya


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


# layout and top cell
# Without -rd, input would be Python's own function, so the names are looked
# up among the script's globals.
input_path, output_path = globals().get("input"), globals().get("output")
threads = int(globals().get("threads") or 1)
if not isinstance(input_path, str) or not isinstance(output_path, str):
    fail("usage: klayout -b -r fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=N]")
if not os.path.isfile(input_path):
    fail(f"no layout at {input_path}")
start = time.time()

layout = pya.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell in {input_path}, found {len(tops)}")
top = tops[0]


def um(value):
    return round(value / layout.dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def drawn(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


# die inside the seal ring
# Fill keeps 4.9 um from the ring's inner edge, the spacing that Seal.b asks
# of Activ.
edge_seal = pya.Region(top.begin_shapes_rec(layer(39))).merged()
die = edge_seal.holes() if not edge_seal.is_empty() else pya.Region(top.bbox())
die.size(-um(4.9))

# cells that block fill
# The seal ring and the metal fill that the streamer reads from the DEF are
# instances over the whole die, so they are told apart by their layers.
fill_datatype = 22
filler_only, seal_ring, layers_of = {}, {}, {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    used = [info for info in layout.layer_infos() if not cell.begin_shapes_rec(layout.layer(info)).at_end()]
    filler_only[index] = bool(used) and all(info.datatype == fill_datatype for info in used)
    seal_ring[index] = any(info.layer == 39 and info.datatype == 0 for info in used)
    layers_of[index] = {info.layer for info in used}

cells = pya.Region()
for instance in top.each_inst():
    if not filler_only[instance.cell_index] and not seal_ring[instance.cell_index]:
        cells.insert(instance.bbox())
cells.merge()

# front-end keep-out
# Both fillers keep the widest of their spacings to a device layer, which is
# AFil.i (1.5 um from Activ:filler to PWell:block). GatPoly:filler asks 1.1 um.
front_end_layers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "pSD": 14, "TRANS": 26, "SalBlock": 28,
                    "NWell": 31, "nBuLay": 32, "PWell": 46}
front_end = pya.Region()
for info in layout.layer_infos():
    if info.layer in front_end_layers.values():
        front_end.insert(top.shapes(layout.layer(info)))
device_free = die - (cells + front_end).sized(um(1.5))

# activ and gatpoly tiles
# Each tile holds an Activ:filler square and a GatPoly:filler bar above it.
# They never overlap, which keeps GFil.j out of play. Spaces are 1.0 um
# between Activ squares (AFil.b), 1.0 um between bars (GFil.c asks 0.8) and
# 0.8 um between the square and its bar.
activ_filler, poly_filler = layer(1, fill_datatype), layer(5, fill_datatype)
tile = layout.create_cell("fill_tile")
tile.shapes(activ_filler).insert(pya.Box(um(0.5), um(0.4), um(5.3), um(5.2)))
tile.shapes(poly_filler).insert(pya.Box(um(0.5), um(6.0), um(5.3), um(10.0)))
tile_box = pya.Box(0, 0, um(5.8), um(10.4))

# Activ alone where a whole tile does not fit
square = layout.create_cell("fill_square")
square.shapes(activ_filler).insert(pya.Box(um(0.5), um(0.5), um(5.3), um(5.3)))
square_box = pya.Box(0, 0, um(5.8), um(5.8))

scratch = layout.create_cell("fill_scratch")
partly_filled, unfilled = pya.Region(), pya.Region()
scratch.fill_region(device_free, tile.cell_index(), tile_box, None, partly_filled, pya.Vector(), unfilled)
scratch.fill_region(partly_filled + unfilled, square.cell_index(), square_box, None, None, pya.Vector(), None)
print(f"fill: front end done after {time.time() - start:.0f} s")

# metal layers
# Every layer with a density rule is filled over the whole die, wherever the
# wires and the flow's own fill leave room. The open area is cut into pieces
# along the layer's routing direction, and the pieces still wider than the
# rule allows are cut across it as well. Each piece is then opened to the
# least fill width. The long gaps between parallel wires are filled so too,
# which a fixed grid of squares would mostly miss. Metal1 to Metal5 take
# pieces of at most 5 um (MFil.a2 5 um, MFil.a1 1 um) and TopMetal1 and
# TopMetal2 of at most 10 um (TM1Fil.a1 10 um, TM1Fil.a 5 um). The cuts are
# at least the fill space (MFil.b 0.42 um, TM1Fil.b 3 um) and are set per
# layer and apart inside and outside the core, so that every layer stays
# within its global bounds (35 to 60% on Metal1 to Metal5) while every
# 800 um window over the wired core reaches 25%. Fill keeps the rule's space
# from other metal of its layer (MFil.c 0.42 um, TM1Fil.c 3 um) and from
# TRANS (MFil.d 1 um, TM1Fil.d 4.9 um).
metals = [
    # name, layer, vertical, piece, cut in the core, cut outside, least width, space to metal, space to TRANS
    ("Metal1", 8, False, 5.0, 1.2, 1.2, 1.0, 0.42, 1.0),
    ("Metal2", 10, True, 5.0, 0.6, 1.2, 1.0, 0.42, 1.0),
    ("Metal3", 30, False, 5.0, 0.6, 1.8, 1.0, 0.42, 1.0),
    ("Metal4", 50, True, 5.0, 1.8, 2.4, 1.0, 0.42, 1.0),
    ("Metal5", 67, False, 5.0, 2.4, 3.0, 1.0, 0.42, 1.0),
    ("TopMetal1", 126, True, 10.0, 3.0, 3.0, 5.0, 3.0, 4.9),
    ("TopMetal2", 134, False, 10.0, 3.0, 3.0, 5.0, 3.0, 4.9),
]

# Macros and the pad ring are kept 1 um clear on the layers that they draw.
# Standard cells block Metal1 whole, because their rails and pins leave no
# room worth filling. On the other layers their own shapes are obstacles
# like any wire. The core is the extent of the standard cells.
standard_cell = re.compile(r"^sg13g2_[a-z0-9]")
blocks = {}
core = pya.Box()
for instance in top.each_inst():
    index = instance.cell_index
    if filler_only[index] or seal_ring[index]:
        continue
    if standard_cell.match(instance.cell.name):
        core += instance.bbox()
        continue
    for number in layers_of[index]:
        blocks.setdefault(number, pya.Region()).insert(instance.bbox())
if core.empty():
    fail("no standard cell in the layout")
trans = pya.Region()
for index in drawn(26):
    trans.insert(pya.Region(top.begin_shapes_rec(index)))


def stripes(area, side, gap, vertical):
    # stripes as wide as a piece from the die's lower left corner, within the area
    pitch = um(side + gap)
    box = die.bbox()
    region = pya.Region()
    for step in range(max(box.width(), box.height()) // pitch + 1):
        if vertical:
            region.insert(pya.Box(box.left + step * pitch, box.bottom, box.left + step * pitch + um(side), box.top))
        else:
            region.insert(pya.Box(box.left, box.bottom + step * pitch, box.right, box.bottom + step * pitch + um(side)))
    return region & area


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.region = pya.Region()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.region.insert(region)


inside = pya.Region(core)
for name, number, vertical, side, core_cut, outer_cut, least, space, trans_space in metals:
    keep_out = blocks.get(number, pya.Region()).sized(um(1.0)) + trans.sized(um(trans_space))
    if number == 8:
        keep_out += cells.sized(um(1.0))
    outside = die - inside.sized(um(outer_cut))
    along = stripes(inside, side, core_cut, not vertical) + stripes(outside, side, outer_cut, not vertical)
    across = stripes(inside, side, core_cut, vertical) + stripes(outside, side, outer_cut, vertical)

    # The open area is found on tiles and cut into pieces as a whole, because
    # a piece that crosses a tile edge would be judged from a part of it.
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(200.0, 200.0)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.input("die", die)
    processor.input("keep_out", keep_out)
    names = []
    for index in drawn(number):
        if layout.get_info(index).datatype in (1, 25):
            continue
        names.append(f"metal{len(names)}")
        processor.input(names[-1], layout, top.cell_index(), index)
    collect = Collect()
    processor.output("open", collect)
    processor.var("space", um(space))
    # Only the metal near the area left open is sized, which spares the rails
    # and pins inside the standard cells on Metal1.
    metal = f" - (({' + '.join(names)}) & area.sized(space)).sized(space)" if names else ""
    processor.queue(f"var area = (die & _tile) - keep_out; _output(open, area{metal})")
    processor.execute(f"open area on {name}")
    half = um(least) // 2
    pieces = (collect.region & along).sized(-half).sized(half)
    if vertical:
        broad = pieces.with_bbox_width(um(side) + 1, None, False)
    else:
        broad = pieces.with_bbox_height(um(side) + 1, None, False)
    fill = (pieces - broad) + (broad & across).sized(-half).sized(half)
    scratch.shapes(layer(number, fill_datatype)).insert(fill)
    print(f"fill: {name} done after {time.time() - start:.0f} s")

# shapes into the top cell
# The tiles are flattened so that the top cell gains shapes but no cells.
scratch.flatten(True)
for index in layout.layer_indexes():
    if not scratch.shapes(index).is_empty():
        top.shapes(index).insert(scratch.shapes(index))
        print(f"fill: {scratch.shapes(index).size()} shapes on {layout.get_info(index)}")
scratch.delete()

layout.write(output_path)
print(f"fill: written after {time.time() - start:.0f} s")
