# ============================================================================
# place_picture.py : placed cells by unit as a PNG
# ============================================================================

import pya

COLOURS = {
    "basis":   0x4f81bd,
    "filter":  0x2c4d75,
    "observe": 0x9bbb59,
    "rls":     0xc0504d,
    "control": 0x8064a2,
    "clock":   0xffc000,
    "tap":     0xd0d0d0,
    "macro":   0x404040,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
outline = layout.layer(100, 0)

with open(boxes) as listing:
    for line in listing:
        group, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if group == "die":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers[group]).insert(box)

# ---- View ----
view = pya.LayoutView()
view.show_layout(layout, True)
view.clear_layers()
for index, (name, colour) in enumerate(COLOURS.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.bbox()
image_width = int(width)
view.save_image(png, image_width, round(image_width * die.height() / die.width()))
