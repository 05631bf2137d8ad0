import sys

import odb

# A placed quadrant with one plain flop that the scan rule must not take for
# a spare: "named" gives it the spare prefix and a data pin on logic, "tied"
# ties it like a spare under another name.
source, result, mode = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
spare = next((inst for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getMaster().findMTerm("CLK")), None)
if spare is None:
    sys.exit(f"plain_flop: {source} holds no spare flop")
name = spare.getName() + "_copy" if mode == "named" else "plain_tied_flop"
flop = odb.dbInst_create(block, spare.getMaster(), name)
# the spares' tie nets are dont_touch, which refuses a new pin
for iterm in spare.getITerms():
    net = iterm.getNet()
    if net is not None:
        held = net.isDoNotTouch()
        net.setDoNotTouch(False)
        flop.findITerm(iterm.getMTerm().getName()).connect(net)
        net.setDoNotTouch(held)
if mode == "named":
    logic = next(inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") and inst.findITerm("Q").getNet())
    tie = flop.findITerm("D").getNet()
    tie.setDoNotTouch(False)
    flop.findITerm("D").disconnect()
    tie.setDoNotTouch(True)
    flop.findITerm("D").connect(logic.findITerm("Q").getNet())
elif mode != "tied":
    sys.exit(f"plain_flop: unknown mode {mode}")
flop.setLocation(*spare.getLocation())
flop.setPlacementStatus("PLACED")
odb.write_db(database, result)
print(f"plain_flop: {name} added to {result}")
