import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_ODB"])
block = db.getChip().getBlock()

# a buffer by hand at the core centre, of a name that no stage of the flow gives
master = db.findMaster("sg13g2_buf_2")
buffer = odb.dbInst_create(block, master, "spare_buffer_0")
core = block.getCoreArea()
buffer.setLocation((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
buffer.setPlacementStatus("PLACED")
print(f"{buffer.getName()} added")

odb.write_db(db, os.environ["CASE_OUT"])
