import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--top-layer", default="Metal5")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"cannot read {args.odb}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    sys.exit(f"cannot read {args.odb}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"cannot read {args.odb}: no design")
block = db.getChip().getBlock()
tech = db.getTech()
microns = block.getDbUnitsPerMicron()

top = tech.findLayer(args.top_layer)
if top is None or top.getType() != "ROUTING":
    sys.exit(f"no routing layer {args.top_layer}")
top_level = top.getRoutingLevel()


def above(layer):
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel() > top_level
    upper = layer.getUpperLayer()
    return upper is not None and above(upper)


def via_above(via):
    return via.getTopLayer() is not None and above(via.getTopLayer())


# pad cells and bond pads
pad_boxes = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "COVER"]
if not pad_boxes:
    sys.exit("no pad cells in the database")


def inside_pad(x_low, y_low, x_high, y_high):
    return any(box.xMin() <= x_low and box.yMin() <= y_low and x_high <= box.xMax() and y_high <= box.yMax()
               for box in pad_boxes)


outside = []
inside = {}


def judge(net, what, layer_name, box):
    if inside_pad(*box):
        inside[net.getName()] = inside.get(net.getName(), 0) + 1
    else:
        outside.append(f"{net.getName()}: {what} on {layer_name} at "
                       f"({box[0] / microns:.2f}, {box[1] / microns:.2f}) to "
                       f"({box[2] / microns:.2f}, {box[3] / microns:.2f}) um, outside the pad cells")


# routed wires: every point of a path above the limit, and every via that reaches above it
decoder = odb.dbWireDecoder()
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    nets += 1
    wire = net.getWire()
    if wire is not None:
        decoder.begin(wire)
        layer = None
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                previous = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if layer is not None and above(layer) and previous is not None:
                    judge(net, "wire", layer.getName(),
                          (min(previous[0], point[0]), min(previous[1], point[1]),
                           max(previous[0], point[0]), max(previous[1], point[1])))
                previous = point
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer()
                if via_above(via) and previous is not None:
                    judge(net, f"via {via.getName()}", layer.getName(), (*previous, *previous))
            elif operation == odb.dbWireDecoder.RECT:
                if layer is not None and above(layer) and previous is not None:
                    offsets = decoder.getRect()
                    judge(net, "patch", layer.getName(),
                          (previous[0] + offsets[0], previous[1] + offsets[1],
                           previous[0] + offsets[2], previous[1] + offsets[3]))
            operation = decoder.next()

    # special wires on a signal net
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                if via is not None and via_above(via):
                    judge(net, f"special via {via.getName()}", via.getTopLayer().getName(),
                          (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            elif above(shape.getTechLayer()):
                judge(net, "special wire", shape.getTechLayer().getName(),
                      (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # top-level pins
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and above(layer):
                    judge(net, f"pin {port.getName()}", layer.getName(),
                          (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

print(f"{nets} signal and clock nets, limit {args.top_layer}")
print(f"{sum(inside.values())} shapes on {len(inside)} nets above {args.top_layer} inside pad cells")
for line in outside[:20]:
    print(line)
if outside:
    count = len({line.split(": ")[0] for line in outside})
    print(f"SIGNAL LAYERS FAIL: {len(outside)} shapes on {count} {'net' if count == 1 else 'nets'} "
          f"above {args.top_layer} outside the pad cells")
    sys.exit(1)
print("SIGNAL LAYERS PASS")
