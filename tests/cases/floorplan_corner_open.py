import os
import re
import sys

import odb

# Ring bank 2's pin-edge halo cut back to the macro's own width, as in run
# r007, which leaves its corner at the spine open; check_floorplan must
# reject it
source, target = os.environ["CASE_ODB"], os.environ["CASE_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bank = next((i for i in block.getInsts() if re.search(r"u_ring_bank2[/.]u_macro$", i.getName())), None)
if bank is None:
    sys.exit("no ring bank 2 in " + source)
box = bank.getBBox()
halos = [b for b in block.getBlockages() if not b.isSoft() and b.getBBox().yMax() == box.yMin()
         and b.getBBox().xMin() < box.xMax() < b.getBBox().xMax()]
if not halos:
    sys.exit("no halo reaches past ring bank 2's corner")
for halo in halos:
    low = halo.getBBox().yMin()
    odb.dbBlockage.destroy(halo)
    odb.dbBlockage_create(block, box.xMin(), low, box.xMax(), box.yMin())
odb.write_db(db, target)
