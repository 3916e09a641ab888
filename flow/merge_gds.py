# Stream a routed DEF to GDS and put in the layouts of its cells, macros and
# partitions. Run as: klayout -zz -r flow/merge_gds.py -rd def=... -rd out=...
# -rd tech=LYT -rd lefs="..." -rd gds="..." -rd top=NAME
import os

import pya


# KLayout ends with status 0 on sys.exit with a message, so errors are raised
class MergeError(RuntimeError):
    pass


names = globals()
def_file, out_file, tech_file, top_name = (names[key] for key in ("def", "out", "tech", "top"))
lef_files = names["lefs"].split()
gds_files = names["gds"].split()

# DEF through the kit's layer map, pins on drawing and pin purposes
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise MergeError(f"{def_file} has no cell {top_name}")

# The DEF reader draws each master from its LEF. Those abstracts are emptied
# and marked as placeholders, which a GDS file then fills. A cell that is
# already drawn is never read again, so the cells, vias and SRAMs that a
# partition's GDS shares with the top are not doubled.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True
    masters.append(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)

# Every master of the DEF must have a layout. The kit's SRAM layouts hold
# some empty cells of their own, which are left as they are.
empty = sorted(name for name in masters if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
if empty:
    raise MergeError(f"no layout for {', '.join(empty)}")

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"merge_gds: wrote {out_file} with {len(list(top.called_cells()))} cells under {top_name}")
