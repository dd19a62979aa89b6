# CLOCK TREE RULE SPACING
# The tree builder gives the clock trunks a non-default rule of double spacing, but the sign-off routing check holds
# them to the technology's spacing only. Other nets' parallel run inside the rule's spacing is measured here from
# the segments as drawn (dbWirePathItr, with their extensions). Vias and patches are not counted.
import collections
import math
import os
import sys

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUCKET = 2000


def fail(message):
    print(f"RULE SPACING FAIL: {message}")
    sys.exit(1)


# An empty or unreadable limit fails, so that a check with its setting lost never passes.
limit_text = os.environ.get("TRC_RULE_SPACING_LIMIT_UM")
limit = None
if limit_text is not None:
    try:
        limit = float(limit_text)
    except ValueError:
        limit = math.nan
    if not math.isfinite(limit) or limit < 0:
        fail(f"TRC_RULE_SPACING_LIMIT_UM is not a length in um ({limit_text!r})")

path = os.environ.get("TRC_ODB", "")
if not os.path.exists(path):
    fail(f"TRC_ODB names no database ({path!r})")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()

segments = collections.defaultdict(list)  # layer -> [(x0, y0, x1, y1, net name)]
rule_spacing = {}  # (net name, layer) -> spacing of the net's rule
ruled = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
    rule = net.getNonDefaultRule()
    if rule is not None and net.getSigType() == "CLOCK":
        ruled.add(name)
        for layer_name in LAYERS:
            layer_rule = rule.getLayerRule(tech.findLayer(layer_name))
            if layer_rule is not None:
                rule_spacing[(name, layer_name)] = layer_rule.getSpacing()
    itr = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(wire_path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer not in LAYERS:
                continue
            segments[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), name))
if not ruled:
    fail("no clock net with a non-default rule in the database")

total = collections.Counter()
by_net = collections.Counter()
for layer in LAYERS:
    grid = collections.defaultdict(list)
    for seg in segments[layer]:
        for bx in range(seg[0] // BUCKET, seg[2] // BUCKET + 1):
            for by in range(seg[1] // BUCKET, seg[3] // BUCKET + 1):
                grid[(bx, by)].append(seg)
    for seg in segments[layer]:
        if seg[4] not in ruled or (seg[4], layer) not in rule_spacing:
            continue
        spacing = rule_spacing[(seg[4], layer)]
        seen = set()
        for bx in range((seg[0] - spacing) // BUCKET, (seg[2] + spacing) // BUCKET + 1):
            for by in range((seg[1] - spacing) // BUCKET, (seg[3] + spacing) // BUCKET + 1):
                for other in grid.get((bx, by), ()):
                    if other[4] == seg[4] or id(other) in seen:
                        continue
                    seen.add(id(other))
                    gap_x = max(other[0] - seg[2], seg[0] - other[2])
                    gap_y = max(other[1] - seg[3], seg[1] - other[3])
                    if gap_x < 0 and 0 <= gap_y < spacing:
                        run = min(seg[2], other[2]) - max(seg[0], other[0])
                    elif gap_y < 0 and 0 <= gap_x < spacing:
                        run = min(seg[3], other[3]) - max(seg[1], other[1])
                    else:
                        continue
                    total[layer] += run
                    by_net[seg[4]] += run

print(f"ruled clock nets: {len(ruled)}")
for layer in LAYERS:
    print(f"FIGURE rule_spacing_run_um_{layer} {total[layer] / units:.1f}")
total_um = round(sum(total.values()) / units, 1)
print(f"FIGURE rule_spacing_run_um {total_um:.1f}")
for name, run in by_net.most_common(5):
    print(f"  {name}: {run / units:.1f} um")

# LIMIT
if limit is not None:
    if total_um > limit:
        fail(f"{total_um:.1f} um inside the rule, over the limit of {limit:g} um")
    print(f"RULE SPACING PASS: {total_um:.1f} um inside the rule, limit {limit:g} um")
