import fnmatch
import os

import pya

def_file = globals()["def"]
out_file = globals()["out"]
tech_file = os.environ["KLAYOUT_TECH"]
# Paths in full, since the reader takes a relative LEF path from the DEF's
# folder and makes an empty cell for a macro that it does not find
lef_files = [os.path.abspath(path) for path in
             os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split() + os.environ.get("EXTRA_LEF", "").split()]
gds_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
block_files = [os.path.abspath(path) for path in os.environ.get("BLOCK_GDS", "").split()]
empty_patterns = os.environ.get("GDS_ALLOW_EMPTY", "").split()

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

# HARDENED BLOCKS
# A block's GDS holds the kit's cells as well, so it is read into the
# layout, where each of its cells overwrites the one of the same name.
for path in block_files:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)
    replaced.update(names)

# Every cell in use must have been found, but for the macros that the kit
# ships without a drawn layout
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used & macros - replaced
                 if not any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns))
if missing:
    raise SystemExit(f"no drawn layout for {len(missing)} cells, such as {missing[0]}")

# No time stamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"{out_file}: {len(replaced)} cells from the libraries, top cell {top.name}")
