import sys

import odb

# The ECO's database with the base-layer edits that the check must refuse:
# an unused spare moved by one site, another resized, and a cell added.
source, result = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_lane0_") and "_inv_" in inst.getName()]
if len(spares) < 2:
    sys.exit(f"eco1_spoil: {source} holds fewer than 2 spare inv_2 in lane0")
moved, resized = spares[:2]
moved.setDoNotTouch(False)
x, y = moved.getOrigin()
moved.setOrigin(x + 460, y)
resized.setDoNotTouch(False)
resized.swapMaster(database.findMaster("sky130_fd_sc_hd__inv_4"))
added = odb.dbInst_create(block, database.findMaster("sky130_fd_sc_hd__buf_1"), "eco1_spoil_buffer")
added.setOrigin(x, y)
added.setPlacementStatus("PLACED")
odb.write_db(database, result)
print(f"eco1_spoil: {moved.getName()} moved, {resized.getName()} resized, eco1_spoil_buffer added")
