import sys

import klayout.db as db

# a GDS with one cell's layout taken out, as a stream without that source leaves it
source, name, result = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(name):
    sys.exit(f"empty_cell: no cell {name} in {source}")
cell = layout.cell(name)
cell.prune_subcells()
cell.clear_shapes()
layout.write(result)
print(f"empty_cell: {name} emptied in {result}")
