# klayout -zz -r tools/layout_image.py -rd design=DEF -rd lefs="LEF ..." -rd out=PNG [-rd width=800]
# draws a small picture of a placed or routed DEF for runs/ and the README
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(globals().get("width", "800"))
box = view.box()
view.save_image(out, size, int(size * box.height() / box.width()))
