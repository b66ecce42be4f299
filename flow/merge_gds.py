import os

import pya

def_file = globals()["def"]
out_file = globals()["out"]
tech_file = os.environ["KLAYOUT_TECH"]
lef_files = os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split() + os.environ.get("EXTRA_LEF", "").split()
gds_files = os.environ["CELL_GDS"].split() + os.environ.get("EXTRA_GDS", "").split()

# DEF AND LEF
# The technology's layer map, with the LEF paths given in full, since the
# technology file names them relative to a folder that is not this one.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF placed takes its drawn layout from the cell
# libraries in place of the LEF view.
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Every standard cell in use must have been found
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(used & macros - replaced)
if missing:
    raise SystemExit(f"no drawn layout for {len(missing)} cells, such as {missing[0]}")

# No time stamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"{out_file}: {len(replaced)} cells from the libraries, top cell {top.name}")
