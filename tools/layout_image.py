# klayout -zz -r tools/layout_image.py -rd design=DEF -rd lefs="LEF ..." -rd out=PNG [-rd routed=1] [-rd plan=1]
# A small picture of a placed or routed DEF for runs/ and the README: cell outlines coloured by their
# threshold implant, the SRAM blockages, signal pins and, for a routed design, M2 to M4 wires. The
# M5 and M6 power straps are left out; grid=1 draws the bump pins on M9 as thin outlines. plan=1
# draws each hard macro's outline with its instance name, and the placement blockages.
import os
import pya

options = pya.LoadLayoutOptions()
# relative LEF paths would be read from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

colours = {"M4.OBS": 0xd0d0d0, "LVTN.OBS": 0x2b6cb0, "RVTN.OBS": 0x38a169,
           "SLVTN.OBS": 0xe53e3e, "M5.PIN": 0x000000}
outlines = set()
if globals().get("routed", "0") == "1":
    colours.update({"M2": 0x805ad5, "M3": 0xd69e2e, "M4": 0x319795})
if globals().get("grid", "0") == "1":
    colours["M9.PIN"] = 0x718096
    outlines.add("M9.PIN")
plan = globals().get("plan", "0") == "1"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# Hard macros are the instances taller than 10 um. In the plan their blockages give way to an outline
# and a name.
if plan:
    colours.pop("M4.OBS")
    macro_layer = layout.layer(pya.LayerInfo("MACRO"))
    name_layer = layout.layer(pya.LayerInfo("NAME"))
    colours.update({"MACRO": 0xe2e8f0, "PLACEMENT_BLK": 0xc53030, "NAME": 0x1a202c})
    outlines.add("PLACEMENT_BLK")
    for instance in top.each_inst():
        box = instance.dbbox()
        if box.height() < 10.0:
            continue
        top.shapes(macro_layer).insert(box)
        # a macro too small for its name is named below it
        name = instance.property(1) or instance.cell.name
        size = min(box.width(), box.height()) / 6.0
        place = box.center()
        valign = pya.VAlign.VAlignCenter
        if size < 12.0:
            size = 12.0
            place = pya.DPoint(box.center().x, box.bottom - 8.0)
            valign = pya.VAlign.VAlignTop
        label = pya.DText(name, pya.DTrans(place.to_v()))
        label.size = size
        label.halign = pya.HAlign.HAlignCenter
        label.valign = valign
        top.shapes(name_layer).insert(label)
    view.add_missing_layers()
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if not plan:
    view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = 0x4a5568 if name == "MACRO" else colours[name]
        properties.text_color = colours[name]
        properties.dither_pattern = 1 if name in outlines else 0
        properties.width = 1
    layers.next()

box = top.dbbox()
view.zoom_box(box)
width = int(globals().get("width", "800"))
view.save_image(out, width, int(width * box.height() / box.width()))
