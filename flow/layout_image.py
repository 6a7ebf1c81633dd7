import pya

COLOURS = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1,
           0xff9da7, 0x9c755f, 0xbab0ac, 0xbcbd22, 0xd37295]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}


# One layer for each kind and name: the die, the fences and the cells of each unit
def layer_for(name):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (number, layout.layer(number, 0, name))
    return layers[name][1]


with open(boxes) as handle:
    for line in handle:
        kind, name, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layer_for(kind + ":" + name)).insert(box)
        if kind == "die":
            aspect = box.height() / box.width()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
units = sorted(name for name in layers if name.startswith("cell:"))
for index, name in enumerate(sorted(layers)):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % layers[name][0]
    props.name = name.split(":", 1)[1]
    if name.startswith("cell:"):
        colour = COLOURS[units.index(name) % len(COLOURS)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
    else:
        props.fill_color = 0xffffff
        props.frame_color = 0xffffff
        props.dither_pattern = 1
        props.width = 2
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, int(1600 * aspect) + 40)
