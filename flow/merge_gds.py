# usage: klayout -zz -rd def_file=D -rd gds_file=G -rd lef_files="L ..."
#   -rd cell_gds="C ..." -rd block_gds="B ..." -rd empty_cells="PATTERN ..."
#   -rd tech_file=T -r flow/merge_gds.py

import fnmatch
import os
import sys

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)

# The LEF files are given with their full paths, because the reader counts
# a relative path from the DEF's folder, and a LEF that is not found there
# costs the GDS its vias, or a block its size, with only a warning.
lef_list = [os.path.abspath(name) for name in lef_files.split()]
missing_lefs = [name for name in lef_list if not os.path.isfile(name)]
if missing_lefs:
    fail(f"no LEF file {' '.join(missing_lefs)}")
# With hardened blocks, every macro takes the LEF's geometry, FOREIGN or
# not. Otherwise a block whose FOREIGN cell no file holds is placed as a
# dummy without an outline, and its mirrored instances land a block's width
# off.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_list
config.read_lef_with_def = False
if globals().get("block_gds", "").split():
    config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read as {top.name}, {top.child_instances()} instances")

# Only the LEF's macros take their layout from the cell libraries. The via
# cells that the DEF reader makes stay as they are.
macros = set()
for file_name in lef_list:
    with open(file_name) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

# cell layouts
library = pya.Layout()
for file_name in cell_gds.split():
    library.read(file_name)

# Hardened blocks bring their own layout, whose top cell has the block's name.
blocks = {}
for file_name in globals().get("block_gds", "").split():
    block = pya.Layout()
    block.read(file_name)
    blocks[block.top_cell().name] = file_name

allowed_empty = empty_cells.split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macros or cell.name in blocks:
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

# The abstract of each block is renamed and its layout read beside it. Cells
# that both layouts hold, the kit's cells and the vias, keep the top's copy,
# and the top's instances are then moved from the abstract to the layout.
for name, file_name in blocks.items():
    abstract = layout.cell(name)
    if abstract is None:
        fail(f"{name} is not placed in {def_file}")
    if abstract.bbox().empty():
        fail(f"{name} has no LEF outline, so its instances would be placed wrongly")
    abstract.name = name + "_abstract"
    read = pya.LoadLayoutOptions()
    read.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(file_name, read)
    block_cell = layout.cell(name)
    if block_cell is None or block_cell.is_empty():
        fail(f"{file_name} has no layout for {name}")
    if block_cell.bbox() != abstract.bbox():
        fail(f"{file_name} spans {block_cell.bbox()}, its abstract {abstract.bbox()}")
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block_cell.cell_index()
            moved += 1
    abstract.delete()
    print(f"gds: {moved} instances of {name} take their layout from {file_name}")

# Cells that the DEF does not place are left out.
layout.cleanup()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file} written")
