# Layout picture of a stage's DEF, drawn by KLayout, and a second one of the band
import os

import pya

# Cells and macros only
# The supply grid and the wires would cover every cell. The grid also comes
# back as the shapes of the supply pins, so the design's pins are left out.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False

# Editable, so that fill can be taken out
view = pya.LayoutView(True)
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Fill
fill = [inst for inst in top.each_inst() if inst.cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_"))]
for inst in fill:
    inst.delete()

view.max_hier()
view.add_missing_layers()

# The two top metals carry only supply, which in the router's abstract are pins.
layers = view.begin_layers()
while not layers.at_end():
    name = layout.get_info(layers.current().layer_index()).name
    if name.startswith(("TopMetal", "TopVia")):
        layers.current().visible = False
    layers.next()

view.zoom_fit()
view.save_image(out, 1600, 1600)

# Band between the router rows, at about 1 um per pixel
die = top.dbbox()
middle = die.center().y
south = die.bottom
north = die.top
for inst in top.each_inst():
    if inst.cell.name != "noc_router":
        continue
    box = inst.dbbox()
    if box.top <= middle:
        south = max(south, box.top)
    if box.bottom >= middle:
        north = min(north, box.bottom)
if south > die.bottom and north < die.top:
    width = int(die.width())
    height = max(1, int(north - south))
    view.zoom_box(pya.DBox(die.left, south, die.right, north))
    view.save_image(os.path.splitext(out)[0] + "_band.png", width, height)
