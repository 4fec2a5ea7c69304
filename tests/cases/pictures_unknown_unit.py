import os
import sys

import odb

# one time merge cell renamed into a unit that the placement picture has no
# colour for, which the picture must reject
source, target = os.environ["CASE_ODB"], os.environ["CASE_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
cell = next((inst for inst in block.getInsts() if inst.getName().startswith("u_core/u_time_merge/")), None)
if cell is None:
    sys.exit("no time merge cell in " + source)
name = cell.getName().replace("u_core/u_time_merge/", "u_core/u_spare_unit/", 1)
cell.rename(name)
print(f"renamed to {name}")
odb.write_db(db, target)
