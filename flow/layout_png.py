# ============================================================================
# layout_png.py : small PNG of a placed or routed DEF
# ============================================================================
# klayout -zz -r flow/layout_png.py -rd def=X.def -rd out=X.png -rd lefs="a.lef b.lef"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = True
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file if False else globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 640, 640)
