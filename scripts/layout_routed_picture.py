# ============================================================================
# layout_routed_picture.py : PNG of the routed block from its GDS
# ============================================================================
# Run as: klayout -zz -rd gds=GDS -rd target=PICTURE.png -r layout_routed_picture.py

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

# Routing layers M4 to M7 of the kit's stream numbers, upper layers drawn
# last. M2 and M3 cover the rows almost solidly at this scale.
styles = ((40, 0xe0b050), (50, 0xe07070), (60, 0x9a7ad0), (70, 0x40b8c8))
for number, colour in styles:
    props = pya.LayerProperties()
    props.source = "%d/0" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# Die outline
outline = layout.layer(999, 0)
top.shapes(outline).insert(top.bbox())
props = pya.LayerProperties()
props.source = "999/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1500, 520)
