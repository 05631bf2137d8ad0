import sys

import odb

# A placed level in which repair would have touched the spares: one gate
# resized, one input moved off its tie, and one gate without dont_touch.
source, result = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
gates = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and "_nand2_" in inst.getName()]
if len(gates) < 3:
    sys.exit(f"spoil_spares: {source} holds fewer than 3 spare nand2")
gates[0].setDoNotTouch(False)
gates[0].swapMaster(database.findMaster("sky130_fd_sc_hd__nand2_2"))
pin = gates[1].findITerm("A")
tie = pin.getNet()
tie.setDoNotTouch(False)
gates[1].setDoNotTouch(False)
pin.disconnect()
pin.connect(odb.dbNet_create(block, "spoil_spares_loose"))
gates[1].setDoNotTouch(True)
tie.setDoNotTouch(True)
gates[2].setDoNotTouch(False)
gates[0].setDoNotTouch(True)
odb.write_db(database, result)
print(f"spoil_spares: {gates[0].getName()} resized, {gates[1].getName()}/A untied, {gates[2].getName()} not dont_touch")
