# ============================================================================
# layout_picture.py : PNG of the boxes that layout_boxes.tcl writes
# ============================================================================
# Run as: klayout -zz -rd source=BOXES -rd target=PICTURE.png -r layout_picture.py

import pya

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
layers = {"die": 1, "cell": 2, "flop": 3, "macro": 4, "pin": 5}

for line in open(source):
    kind, *numbers = line.split()
    x0, y0, x1, y1 = map(int, numbers)
    box = pya.Box(x0, y0, x1, y1)
    if kind == "pin":
        box = box.enlarged(500, 500)
    cell.shapes(picture.layer(layers[kind], 0)).insert(box)

# colours by kind
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = (("die", 0x303030, 1), ("cell", 0xa8bcd0, 0), ("flop", 0x6f8fb0, 0),
          ("macro", 0x3a4a66, 0), ("pin", 0xd02020, 0))
for kind, colour, pattern in styles:
    props = pya.LayerProperties()
    props.source = "%d/0" % layers[kind]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1200, 420)
