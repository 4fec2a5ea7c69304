import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_ODB"])
block = db.getChip().getBlock()

# a TopMetal1 piece on the pair_valid net, 20 um long at the core centre
pad = block.findInst("pad_pair_valid")
net = pad.findITerm("c2p").getNet()
core = block.getCoreArea()
x = (core.xMin() + core.xMax()) // 2
y = (core.yMin() + core.yMax()) // 2
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(db.getTech().findLayer("TopMetal1"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20 * block.getDbUnitsPerMicron(), y)
encoder.end()
print(f"TopMetal1 wire added to {net.getName()}")

odb.write_db(db, os.environ["CASE_OUT"])
