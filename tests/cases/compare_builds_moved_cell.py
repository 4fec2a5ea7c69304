import os
import sys

import odb

# One placed cell moved by one site, as another build might place it;
# compare_builds must report the stage as different
source, target = os.environ["CASE_ODB"], os.environ["CASE_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
cell = next((i for i in block.getInsts() if i.getMaster().isCore() and i.isPlaced() and not i.isFixed()), None)
if cell is None:
    sys.exit("no placed cell in " + source)
x, y = cell.getLocation()
cell.setLocation(x + 480, y)
odb.write_db(db, target)
