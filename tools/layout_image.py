# klayout -zz -r tools/layout_image.py -rd design=DEF -rd lefs="LEF ..." -rd out=PNG [-rd routed=1]
# A small picture of a placed or routed DEF for runs/ and the README: cell outlines coloured by their
# threshold implant, the SRAM blockages, signal pins and, for a routed design, M2 to M4 wires. The
# M5 and M6 power straps are left out; grid=1 draws the bump pins on M9.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

colours = {"M4.OBS": 0xd0d0d0, "LVTN.OBS": 0x2b6cb0, "RVTN.OBS": 0x38a169,
           "SLVTN.OBS": 0xe53e3e, "M5.PIN": 0x000000}
if globals().get("routed", "0") == "1":
    colours.update({"M2": 0x805ad5, "M3": 0xd69e2e, "M4": 0x319795})
# the top's bump pins
if globals().get("grid", "0") == "1":
    colours.update({"M9.PIN": 0xa0aec0})

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    layers.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(globals().get("width", "800"))
view.save_image(out, width, int(width * box.height() / box.width()))
