# usage: klayout -zz -rd def_file=D -rd gds_file=G -rd lef_files="L ..."
#   -rd cell_gds="C ..." -rd empty_cells="PATTERN ..." -rd tech_file=T -r flow/merge_gds.py

import fnmatch
import sys

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)

# The LEF files are given with their full paths, because the paths in the
# technology file count from the DEF's folder, and a LEF that is not found
# there costs the GDS its vias with only a warning.
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read as {top.name}, {top.child_instances()} instances")

# Only the LEF's macros take their layout from the cell libraries. The via
# cells that the DEF reader makes stay as they are.
macros = set()
for file_name in lef_files.split():
    with open(file_name) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

# cell layouts
library = pya.Layout()
for file_name in cell_gds.split():
    library.read(file_name)

allowed_empty = empty_cells.split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            cell.clear()
            print(f"gds: {cell.name} has no layout and stays an empty cell")
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Cells that the DEF does not place are left out.
layout.cleanup()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file} written")
