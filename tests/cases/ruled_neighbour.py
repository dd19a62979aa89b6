# RULED NEIGHBOUR
# A straight wire of a new net, with no terminals, is drawn beside one segment of a ruled clock net at the
# technology's spacing, which is inside the tree rule's. The rule spacing check must count it. A net of its own
# keeps every real net's wire as it was.
import os
import sys

import odb

LAYERS = ["M5", "M4"]
NET_NAME = "rule_spacing_plant"


def fail(message):
    print(message)
    sys.exit(1)


if not os.path.isfile(os.environ.get("TRC_ODB", "")):
    fail("TRC_ODB names no database")
db = odb.read_db(odb.dbDatabase.create(), os.environ["TRC_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
length = round(float(os.environ.get("TRC_PLANT_LENGTH_UM", "20")) * units)
if length <= 0:
    fail("TRC_PLANT_LENGTH_UM must be a positive length in um")

# RULED SEGMENTS
segments = {layer: [] for layer in LAYERS}  # layer -> [(box corners, net name, rule spacing)]
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    itr = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(net.getWire())
    while itr.getNextPath(wire_path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.getTechLayer().getName() not in LAYERS:
                continue
            layer_rule = rule.getLayerRule(box.getTechLayer())
            if layer_rule is None:
                continue
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            segments[box.getTechLayer().getName()].append((corners, net.getName(), layer_rule.getSpacing()))


# The plant is centred on the segment, on either side of it. A side is taken only where no other ruled segment
# comes within its rule's spacing of the plant, so that the plant is counted once.
def plant_box(corners, layer, side):
    x0, y0, x1, y1 = corners
    width = layer.getWidth()
    gap = layer.getSpacing()
    if x1 - x0 > y1 - y0:
        start = (x0 + x1 - length) // 2
        y = y1 + gap if side > 0 else y0 - gap - width
        return (start, y, start + length, y + width)
    start = (y0 + y1 - length) // 2
    x = x1 + gap if side > 0 else x0 - gap - width
    return (x, start, x + width, start + length)


def run_length(corners):
    return max(corners[2] - corners[0], corners[3] - corners[1])


def clear(box, layer_segments, chosen):
    for corners, _, spacing in layer_segments:
        if corners is chosen:
            continue
        if (corners[0] < box[2] + spacing and box[0] < corners[2] + spacing
                and corners[1] < box[3] + spacing and box[1] < corners[3] + spacing):
            return False
    return True


def find_plant():
    for layer_name in LAYERS:
        layer = tech.findLayer(layer_name)
        ranked = sorted(segments[layer_name], key=lambda seg: (-run_length(seg[0]), seg[1]))
        for corners, name, spacing in ranked:
            if run_length(corners) < length:
                break
            if layer.getSpacing() >= spacing:
                continue
            for side in (1, -1):
                box = plant_box(corners, layer, side)
                if clear(box, segments[layer_name], corners):
                    return layer, name, box
    return None


found = find_plant()
if found is None:
    fail(f"No ruled clock segment on {' or '.join(LAYERS)} is {length / units:g} um long with a clear side")
layer, clock_name, box = found

# PLANT
# The encoder extends each end by half the width, so the path's points stop that far inside the drawn box.
net = odb.dbNet_create(block, NET_NAME)
if net is None:
    fail(f"A net named {NET_NAME} is already in the database")
half = layer.getWidth() // 2
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(layer, "ROUTED")
if box[2] - box[0] > box[3] - box[1]:
    encoder.addPoint(box[0] + half, box[1] + half)
    encoder.addPoint(box[2] - half, box[1] + half)
else:
    encoder.addPoint(box[0] + half, box[1] + half)
    encoder.addPoint(box[0] + half, box[3] - half)
encoder.end()

odb.write_db(db, os.environ["TRC_BAD_ODB"])
gap_nm = layer.getSpacing() * 1000 // units
print(f"Wire planted: {layer.getName()} {length / units:g} um beside {clock_name}, {gap_nm} nm from its edge")
