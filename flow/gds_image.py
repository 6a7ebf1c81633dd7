# Draws a level's GDS as a small PNG: the routing layers M2 to M7 in colour over a black
# background, hierarchy flattened. klayout -zz -r flow/gds_image.py -rd gds=IN -rd png=OUT
import pya

# ASAP7 GDS layer numbers of M2 to M7, each with a colour
METALS = [(20, 0x4e79a7), (30, 0xf28e2b), (40, 0x59a14f), (50, 0xe15759), (60, 0xedc948),
          (70, 0xb07aa1)]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for number, colour in METALS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(png, 480, int(480 * box.height() / box.width()))
