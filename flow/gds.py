# GDS of the routed block, merged with the kit's cell and memory layouts
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd layout_list=LIST -rd gds_file=GDS

import pya

layouts = {}
with open(layout_list) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        layouts.setdefault(kind, []).append(path.strip())

technology = pya.Technology()
technology.load(layouts["lyt"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layouts["map"][0]
config.lef_files = layouts["lef"]
config.read_lef_with_def = False

# Cells come in empty and take their layout from the GDS files below. Only
# wires, vias, pins and labels are drawn from the DEF: outlines, regions and
# blockages would land on layers that the decks read.
config.macro_resolution_mode = 2
config.read_all_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in layouts["gds"]:
    layout.read(path)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell that the DEF places must have found its layout. The memories'
# own GDS holds a few empty cells of its bit-cell kit, which are left alone.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(empty)[:20]))

layout.write(gds_file)
print(f"Wrote {gds_file}: top {top.name}, {top.child_instances()} instances, "
      f"{len(list(top.called_cells()))} cells below it")
