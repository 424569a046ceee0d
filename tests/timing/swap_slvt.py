# Writes a copy of a database with 40% of its standard cells moved to SLVT (bad input for scripts/check_slvt.py)
import sys

import odb

SHARE = 0.40

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getName().endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
wanted = int(SHARE * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
swapped = 0
for inst in cells:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_SL") or inst.isDoNotTouch():
        continue
    slvt = masters.get(name.rsplit("_", 1)[0] + "_SL")
    if slvt is not None and inst.swapMaster(slvt):
        swapped += 1
print(f"{swapped} of {len(cells)} cells swapped to SLVT")
odb.write_db(database, sys.argv[2])
