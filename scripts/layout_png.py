# Small picture of a layout for the README and runs/
#   klayout -zz -r scripts/layout_png.py -rd input=build/stop/6_final.gds -rd output=runs/hwq_stop.png
# A DEF needs the KLayout technology that lists its LEFs: -rd tech=build/stop/gds/asap7.lyt

import pya

width = int(globals().get("width", 900))

options = pya.LoadLayoutOptions()
if "tech" in globals():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

view = pya.LayoutView()
index = view.load_layout(input, options, True)
layout = view.cellview(index).layout()
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# M3 to M6 only (GDS layers 30 to 60, drawing datatype). The devices, M1 and
# M2 are noise at this size.
colours = {30: 0xB8C8B8, 40: 0x1F5FBF, 50: 0xC0392B, 60: 0xE69F00}
infos = [layout.get_info(layer_index) for layer_index in layout.layer_indexes()]
for info in sorted(infos, key=lambda info: info.layer):
    if info.layer in colours and info.datatype == 0:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/0@{index + 1}"
        node.fill_color = colours[info.layer]
        node.frame_color = colours[info.layer]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(output, width, height)
