import os
import sys

import klayout.db as db

# Arguments come as KLayout variables: def, out, map, lefs and gds (lists split on spaces).
def_path = globals()["def"]
lef_paths = lefs.split()
gds_paths = gds.split()

# CELL LAYOUTS
# The kit's cell and bank GDS replace the LEF views, so no abstract shape reaches the stream.
libraries = []
for path in gds_paths:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# ROUTED BLOCK
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
layout = db.Layout()
layout.read(def_path, options)

# CHECKS
top = layout.top_cell()
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} masters, such as {empty[0]}")

layout.write(out)
print(f"gds: {top.name} with {top.child_instances()} instances of {len(masters)} masters written to {out}")
