import sys

import klayout.db as db

listing, def_file, gds_file = sys.argv[1:4]

# FILES OF THE LEVEL
# Written by the final stage from the flow's settings: the platform's technology file, the
# LEF files in reading order, the cells' GDS files, and the masters that have no layout.
files = {"lyt": [], "lef": [], "gds": [], "empty": [], "block": []}
with open(listing) as lines:
    for line in lines:
        kind, *values = line.split()
        files[kind].append(values[0] if len(values) == 1 else values)
blocks = dict(files["block"])

# DESIGN FROM THE DEF
# The platform's technology file gives the layer map, so pins and wires land where the
# decks read them. The LEF files are named by absolute path.
technology = db.Technology()
technology.load(files["lyt"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = files["lef"]
options.lefdef_config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF placed takes the kit's layout in place of its LEF view. Vias are
# cells of the layout too, but no macros of the LEF files.
macros = set()
for path in files["lef"]:
    with open(path) as lines:
        macros.update(line.split()[1] for line in lines if line.startswith("MACRO "))
masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
library = db.Layout()
for path in files["gds"]:
    library.read(path)
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    cell.clear()
    if library.cell(name) is not None:
        cell.copy_tree(library.cell(name))
    elif name not in files["empty"] and name not in blocks:
        missing.append(name)
if missing:
    sys.exit("no layout for " + " ".join(missing))

# PARTITIONS
# A partition's own GDS is read into the design, so its cell takes the partition's layout.
# Cells of the same name, the kit's cells among them, are replaced by the partition's
# copies, which are the same layouts.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in blocks.items():
    layout.read(path, merge)
    if layout.cell(name).is_empty():
        sys.exit(f"partition {name} has no layout in {path}")

# No time stamps, so that the same design gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"GDS {gds_file}: {len(masters)} cell masters, {len(files['empty'])} without layout, {len(blocks)} partitions")
