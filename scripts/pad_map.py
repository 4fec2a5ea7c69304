import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
            "sg13g2_IOPadIOVss": "IOVSS"}

if not os.path.isfile(args.odb):
    sys.exit(f"cannot read {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def side(box):
    x, y = centre(box)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def gap(first, second):
    dx = max(first.xMin() - second.xMax(), second.xMin() - first.xMax(), 0)
    dy = max(first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)
    return dx + dy


bond_pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]
pads = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    box = inst.getBBox()
    if master in SUPPLIES:
        signal = SUPPLIES[master]
    else:
        iterm = inst.findITerm("pad")
        ports = list(iterm.getNet().getBTerms()) if iterm is not None and iterm.getNet() is not None else []
        if len(ports) != 1:
            sys.exit(f"pad {inst.getName()} reaches {len(ports)} ports")
        signal = ports[0].getName()
    bond = min(bond_pads, key=lambda other: gap(box, other)) if bond_pads else None
    if bond is None or gap(box, bond) > 0:
        sys.exit(f"pad {inst.getName()} has no bond pad beside it")
    pads.append((inst.getName(), master, signal, side(box), centre(bond)))

# bond order: counter-clockwise from the north end of the west side
order = {"west": 0, "south": 1, "east": 2, "north": 3}


def position(pad):
    x, y = pad[4]
    return (order[pad[3]], {"west": -y, "south": x, "east": y, "north": -x}[pad[3]])


print(".. list-table::")
print("   :header-rows: 1")
print()
for heading in ("Bond", "Pin or supply", "Pad instance", "Cell", "Side", "Bond pad centre x, y (um)"):
    print(f"   {'*' if heading == 'Bond' else ' '} - {heading}")
for number, (name, master, signal, where, (x, y)) in enumerate(sorted(pads, key=position), start=1):
    print(f"   * - {number}")
    print(f"     - ``{signal}``")
    print(f"     - ``{name}``")
    print(f"     - ``{master}``")
    print(f"     - {where}")
    print(f"     - {x / microns:.1f}, {y / microns:.1f}")
