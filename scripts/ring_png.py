# Small picture of the ring top from its DEF: die, stop outlines, placed cells and the M9 straps
#   klayout -zz -r scripts/ring_png.py -rd input=build/ring/final/hwq_ring.def -rd tech=build/ring/final/asap7.lyt \
#     -rd output=runs/hwq_ring.png

import pya

width = int(globals().get("width", 1600))

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# Draw every macro and cell from its LEF, outline and obstructions, since the stops have no GDS here
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
config.produce_obstructions = True
config.obstruction_suffix = ".OBS"
config.obstruction_datatype = 3

layout = pya.Layout()
layout.read(input, options)
top = layout.top_cell()

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

colours = {(236, 0): 0x2060c0, (60, 3): 0xb0c4de, (90, 0): 0xc08040, (235, 0): 0x000000}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    if key not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = colours[key]
    properties.frame_color = colours[key]
    properties.dither_pattern = 0 if key == (60, 3) else 1
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
view.zoom_box(box)
view.save_image(output, width, int(width * box.height() / box.width()))
