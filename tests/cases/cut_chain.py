import sys

import odb

# a placed quadrant in which one chain skips a flop, which the floorplan check must refuse
source, result = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for inst in block.getInsts():
    scd = inst.findITerm("SCD")
    if scd is None or scd.getNet() is None:
        continue
    drivers = [iterm for iterm in scd.getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getMTerm().getName() != "Q":
        continue
    skipped = drivers[0].getInst()
    upstream = skipped.findITerm("SCD").getNet()
    scd.disconnect()
    scd.connect(upstream)
    odb.write_db(database, result)
    print(f"cut_chain: {skipped.getName()} left out of its chain in {result}")
    break
else:
    sys.exit(f"cut_chain: no flop in {source} takes its scan input from another flop")
