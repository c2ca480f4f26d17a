# ============================================================================
# handoff_gds.py : hand-off GDS read back by KLayout
# ============================================================================

# klayout -zz -rd gds=FILE -rd lef=FILE -rd tech=FILE -r scripts/handoff_gds.py

import re
import sys

import pya

MACROS = {"fakeram_256x64": 16, "fakeram_256x128": 4, "fakeregfile_128x64": 2, "fakeram_32x46": 1}

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff gds: {message}")


def stop(message):
    print(f"handoff gds: {message}")
    print("handoff gds: FAIL")
    sys.exit(1)


def setting(name):
    value = globals().get(name, "")
    if not value:
        stop(f"{name} is not given (-rd {name}=...)")
    return value


# ----------------------------------------------------------------------------
# Abstract and layer map
# ----------------------------------------------------------------------------

def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, layer = words[1], None
            pins[name] = []
        elif words[0] == "OBS":
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and layer and words[0] == "RECT":
            pins[name].append((layer, pya.DBox(*[float(value) for value in words[1:5]])))
    if size is None or not pins:
        stop(f"the abstract {path} gives no size or no pins")
    return size, pins


def read_layer_map(path):
    text = open(path).read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.DOTALL)
    if not lefdef:
        stop(f"{path} has no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


size, pins = read_abstract(setting("lef"))
layer_map = read_layer_map(setting("tech"))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(setting("gds"))
except RuntimeError as error:
    stop(f"KLayout cannot read {setting('gds')}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["kauri_qm"]:
    stop(f"the top cells are {tops}, not kauri_qm alone")
top = layout.top_cell()
dbu = layout.dbu

# Outline
outline = layout.find_layer(*layer_map["DIEAREA"])
boxes = [shape.dbbox() for shape in top.shapes(outline).each()] if outline is not None else []
if len(boxes) != 1:
    fail(f"{len(boxes)} outline boxes, not one")
elif abs(boxes[0].width() - size[0]) > dbu or abs(boxes[0].height() - size[1]) > dbu:
    fail(f"outline {boxes[0].width():.3f} x {boxes[0].height():.3f} um, the abstract {size[0]} x {size[1]} um")

# Every cell has layout, except the kit's SRAMs, which have none
macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in MACROS:
        macros[name] = macros.get(name, 0) + instance.size()
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in MACROS:
        fail(f"cell {cell.name} is empty")
for name, count in MACROS.items():
    if macros.get(name, 0) != count:
        fail(f"{macros.get(name, 0)} instances of {name}, not {count}")

# ----------------------------------------------------------------------------
# Pins and labels
# ----------------------------------------------------------------------------

labels = {}
for layer_name in {layer for shapes in pins.values() for layer, box in shapes}:
    if f"{layer_name}.LABEL" not in layer_map or f"{layer_name}.PIN" not in layer_map:
        stop(f"the layer map has no label or pin layer of {layer_name}")
    label_layer = layout.find_layer(*layer_map[f"{layer_name}.LABEL"])
    pin_layer = layout.find_layer(*layer_map[f"{layer_name}.PIN"])
    pin_region = pya.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else pya.Region()
    if label_layer is None:
        continue
    for shape in top.shapes(label_layer).each(pya.Shapes.STexts):
        text = shape.dtext
        point = pya.Point.from_dpoint(pya.DPoint(text.x, text.y) * (1 / dbu))
        on_pin = not pin_region.interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).is_empty()
        labels.setdefault(text.string, []).append((layer_name, pya.DPoint(text.x, text.y), on_pin))

checked = 0
for name, shapes in sorted(pins.items()):
    found = labels.get(name, [])
    if not found:
        fail(f"pin {name} has no label")
        continue
    # A supply pin has many stripes and one label.
    if not any(layer == layer_name and box.enlarged(dbu, dbu).contains(point) and on_pin
               for layer_name, box in shapes for layer, point, on_pin in found):
        fail(f"pin {name} has no label on a pin shape inside its abstract pin {shapes[0][0]} {shapes[0][1]}")
    checked += 1

if failures:
    print(f"handoff gds: FAIL ({len(failures)} faults)")
    sys.exit(1)
print(f"handoff gds: {size[0]} x {size[1]} um, {checked} pins labelled, 23 macros")
print("handoff gds: PASS")
