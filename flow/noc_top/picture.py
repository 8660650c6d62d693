# Layout picture of a stage's DEF, drawn by KLayout
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(out, 1600, 1600)
