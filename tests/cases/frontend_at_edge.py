import sys

import odb

# a top with the front end moved back against the core's north edge, which the floorplan check must refuse
source, result = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
frontends = [inst for inst in block.getInsts() if inst.getMaster().getName() == "readout_frontend"]
if len(frontends) != 1:
    sys.exit(f"frontend_at_edge: found {len(frontends)} front ends in {source}")
frontend = frontends[0]
x, y = frontend.getLocation()
north = block.getCoreArea().yMax() - frontend.getMaster().getHeight()
frontend.setPlacementStatus("PLACED")
frontend.setLocation(x, north)
frontend.setPlacementStatus("FIRM")
odb.write_db(database, result)
print(f"frontend_at_edge: {frontend.getName()} moved from y {y} to {north} in {result}")
