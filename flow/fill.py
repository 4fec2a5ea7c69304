import os
import sys

import pya


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


# layout and top cell
# Without -rd, input would be Python's own function, so the names are looked
# up among the script's globals.
input_path, output_path = globals().get("input"), globals().get("output")
if not isinstance(input_path, str) or not isinstance(output_path, str):
    fail("usage: klayout -b -r fill.py -rd input=IN.gds -rd output=OUT.gds")
if not os.path.isfile(input_path):
    fail(f"no layout at {input_path}")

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
filler_only, seal_ring = {}, {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    drawn = [info for info in layout.layer_infos() if not cell.begin_shapes_rec(layout.layer(info)).at_end()]
    filler_only[index] = bool(drawn) and all(info.datatype == fill_datatype for info in drawn)
    seal_ring[index] = any(info.layer == 39 and info.datatype == 0 for info in drawn)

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

# metal tiles
# The flow fills metal inside the core only, which leaves Metal1 and Metal2
# under the global minimum (35%) and the outer windows under the local one
# (25%). Squares of 4.8 um at 0.6 um go outside the cells on these two
# layers, 0.42 um from other metal of the layer (MFil.c) and 1.0 um from
# cells (MFil.d to TRANS).
metals = {"Metal1": 8, "Metal2": 10}
flow_fill = [instance for instance in top.each_inst() if filler_only[instance.cell_index]]
for name, number in metals.items():
    metal = pya.Region()
    for info in layout.layer_infos():
        if info.layer == number:
            metal.insert(top.shapes(layout.layer(info)))
            for instance in flow_fill:
                metal.insert(pya.Region(instance.cell.begin_shapes_rec(layout.layer(info))).transformed(instance.cplx_trans))
    metal_free = die - cells.sized(um(1.0)) - metal.sized(um(0.42))
    metal_tile = layout.create_cell(f"fill_{name}")
    metal_tile.shapes(layer(number, fill_datatype)).insert(pya.Box(um(0.3), um(0.3), um(5.1), um(5.1)))
    scratch.fill_region(metal_free, metal_tile.cell_index(), pya.Box(0, 0, um(5.4), um(5.4)), None, None, pya.Vector(), None)

# shapes into the top cell
# The tiles are flattened so that the top cell gains shapes but no cells.
scratch.flatten(True)
for index in layout.layer_indexes():
    if not scratch.shapes(index).is_empty():
        top.shapes(index).insert(scratch.shapes(index))
        print(f"fill: {scratch.shapes(index).size()} tiles on {layout.get_info(index)}")
scratch.delete()

layout.write(output_path)
