# GDS merge of the routed layout with the cells' layouts
#   $PYTHON_EXE flow/scripts/merge_gds.py DEF GDS LAYER_MAP LEF... -- CELL_GDS...

import sys

import klayout.db as db

arguments = sys.argv[1:]
separator = arguments.index("--")
def_file, gds_file, layer_map = arguments[0], arguments[1], arguments[2]
lef_files = arguments[3:separator]
cell_files = arguments[separator + 1:]

# read the DEF with the LEFs named here, so that vias and pins never depend on the DEF's folder
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_fills = True
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: {top.name} read from {def_file}")

# replace each cell's abstract by its drawn layout
drawn = {}
for path in cell_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn[cell.name] = (library, cell)
    print(f"merge: {library.cells()} cells read from {path}")
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name not in drawn:
        if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
            continue
        missing.append(cell.name)
        continue
    library, source = drawn[cell.name]
    cell.clear()
    cell.copy_tree(source)

# a cell without its drawn layout is an error
if missing:
    print(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
layout.write(gds_file)
print(f"merge: {gds_file} written")
