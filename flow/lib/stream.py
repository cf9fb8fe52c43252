import pya

# KLayout sets def_file, out, map, lefs and cells (space separated lists) from its -rd options.

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map
config.read_lef_with_def = False
config.produce_lef_pins = True
config.produce_via_geometry = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader leaves each cell and macro as an empty frame, which the kit's layouts fill.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cells.split():
    layout.read(name, merge)

missing = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing[:10]))

# The kit's files hold many cells that this level does not use: only the level's tree is written.
save = pya.SaveLayoutOptions()
save.add_cell(top.cell_index())
layout.write(out, save)
