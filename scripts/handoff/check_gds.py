# Hand-off GDS read-back against the LEF

# Usage: klayout -b -r check_gds.py -rd name=bc7e_tile -rd gds=bc7e_tile.gds -rd lef=bc7e_tile.lef -rd tech=asap7.lyt
import re
import sys

import klayout.db as db

tag = f"check_gds: {name}"
misses = []


def miss(text):
    misses.append(text)
    print(f"{tag}: MISS, {text}", flush=True)


def stop(text):
    print(f"{tag}: FAIL, {text}", flush=True)
    sys.exit(1)


def read_lef(path):
    """Macro size and pins of a block abstract: {pin: (use, [(layer, x1, y1, x2, y2), ...])}, in um.
    Any statement that the reader does not know stops the check."""
    words = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            position = words.index("UNITS", position + 1) + 1
        elif word == "MACRO":
            macro = words[position + 1]
            position += 2
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            statement()
        elif word == "ORIGIN":
            origin = tuple(float(value) for value in statement()[1:3])
        elif word == "SIZE":
            fields = statement()
            size = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = words[position + 1]
            position += 2
            use = "SIGNAL"
            shapes = []
            layer = None
            while words[position:position + 2] != ["END", pin]:
                word = words[position]
                if word in ("DIRECTION", "SHAPE"):
                    statement()
                elif word == "USE":
                    use = statement()[1]
                elif word == "PORT":
                    position += 1
                elif word == "LAYER":
                    layer = statement()[1]
                elif word == "RECT":
                    values = [float(value) for value in statement()[1:5]]
                    shapes.append((layer, *values))
                elif word == "END":
                    position += 1
                else:
                    stop(f"{path}: cannot read '{word}' in pin {pin}")
            position += 2
            pins[pin] = (use, shapes)
        elif word == "OBS":
            position = words.index("END", position) + 1
        elif word == "END" and position + 1 < len(words) and words[position + 1] in (macro, "LIBRARY"):
            position += 2
        elif word == "END" and position + 1 == len(words):
            position += 1
        else:
            stop(f"{path}: cannot read '{word}'")
    if macro != name or size is None:
        stop(f"{path} holds no macro {name} with a SIZE")
    return origin, size, pins


def read_layer_map(path):
    """GDS layer and datatype of each layer's drawing, pin and label purposes, from the kit's KLayout technology."""
    text = open(path).read()
    match = re.search(r"layer_map\(('[^)]+)\)", text)
    if not match:
        stop(f"{path} holds no layer map")
    layers = {}
    for entry in re.findall(r"'([^']+)'", match.group(1)):
        fields = re.match(r"(\S+)\s*:\s*(\d+)/(\d+)$", entry)
        if not fields:
            stop(f"{path}: cannot read the layer map entry '{entry}'")
        layers[fields.group(1)] = (int(fields.group(2)), int(fields.group(3)))
    return layers


# Read the abstract, the layer map and the layout
origin, size, pins = read_lef(lef)
print(f"{tag}: {lef}: SIZE {size[0]:g} BY {size[1]:g}, {len(pins)} pins", flush=True)
layer_map = read_layer_map(tech)
layout = db.Layout()
layout.read(gds)
top_cells = [cell.name for cell in layout.top_cells()]
print(f"{tag}: {gds}: top cells {', '.join(top_cells)}, database unit {layout.dbu:g} um", flush=True)
if top_cells != [name]:
    stop(f"{gds} has the top cells {top_cells}, not {name} alone")
top = layout.cell(name)


def to_dbu(value):
    return int(round(value / layout.dbu))


# Compare the outline
box = top.bbox()
expected = db.Box(to_dbu(-origin[0]), to_dbu(-origin[1]), to_dbu(size[0] - origin[0]), to_dbu(size[1] - origin[1]))
if box != expected:
    miss(f"the top cell's bounding box {box.to_dtype(layout.dbu)} is not the LEF's SIZE {expected.to_dtype(layout.dbu)}")
else:
    print(f"{tag}: bounding box {box.to_dtype(layout.dbu)} equals the LEF's SIZE", flush=True)

# Collect the top cell's own pin shapes and the labels that lie on them, layer by layer
# Only the top cell counts, because the tiles inside the top carry pin labels of their own.
labelled = {}
for layer in sorted({shape[0] for _, shapes in pins.values() for shape in shapes}):
    if f"{layer}.PIN" not in layer_map or f"{layer}.LABEL" not in layer_map:
        stop(f"the kit's layer map has no pin or label purpose for {layer}")
    pin_layer = layout.find_layer(*layer_map[f"{layer}.PIN"])
    label_layer = layout.find_layer(*layer_map[f"{layer}.LABEL"])
    polygons = []
    if pin_layer is not None:
        polygons = list(db.Region(top.shapes(pin_layer)).merged().each())
    labels = []
    if label_layer is not None:
        labels = [shape.text for shape in top.shapes(label_layer).each() if shape.is_text()]
    names = [set() for _ in polygons]
    for text in labels:
        point = db.Point(text.x, text.y)
        hits = [index for index, polygon in enumerate(polygons) if polygon.inside(point)]
        if not hits:
            miss(f"label {text.string} on {layer} lies on no pin shape")
        for index in hits:
            names[index].add(text.string)
        if text.string not in pins:
            miss(f"label {text.string} on {layer} names no LEF pin")
    labelled[layer] = list(zip(polygons, names))
    print(f"{tag}: {layer}: {len(polygons)} pin shapes, {len(labels)} labels", flush=True)

# Find each LEF pin shape on a pin shape of the same layer that carries the pin's label
# A supply's straps are joined below the pin layer and carry one label between them, so a supply pin needs its
# label on one of its shapes and every other shape on a pin shape of the layer.
checked = 0
unlabelled_straps = 0
for pin, (use, shapes) in sorted(pins.items()):
    supply = use in ("POWER", "GROUND")
    named = 0
    for layer, x1, y1, x2, y2 in shapes:
        rect = db.Region(db.Box(to_dbu(x1 - origin[0]), to_dbu(y1 - origin[1]), to_dbu(x2 - origin[0]), to_dbu(y2 - origin[1])))
        covering = [names for polygon, names in labelled[layer] if (rect - db.Region(polygon)).is_empty()]
        checked += 1
        if not covering:
            miss(f"LEF pin {pin}: its {layer} shape ({x1:g}, {y1:g}, {x2:g}, {y2:g}) lies on no GDS pin shape of {layer}")
        elif any(pin in names for names in covering):
            named += 1
        elif supply:
            unlabelled_straps += 1
        else:
            found = sorted(set().union(*covering))
            miss(f"LEF pin {pin}: its {layer} shape ({x1:g}, {y1:g}, {x2:g}, {y2:g}) lies on no GDS pin shape labelled "
                 f"{pin} (labels there: {', '.join(found) or 'none'})")
    if not shapes:
        miss(f"LEF pin {pin} has no shape")
    elif supply and named == 0:
        miss(f"LEF pin {pin}: no GDS pin shape labelled {pin} under any of its {len(shapes)} shapes")

print(f"{tag}: {checked} LEF pin shapes compared; {unlabelled_straps} supply shapes carry no label of their own", flush=True)
if misses:
    stop(f"{len(misses)} mismatches between {gds} and {lef}")
print(f"{tag}: PASS, outline and {len(pins)} pins of the LEF found in the GDS", flush=True)
