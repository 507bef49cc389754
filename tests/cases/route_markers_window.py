import json
import os
import sys

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {os.environ['MARKERS_DB']}")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
x1, y1, x2, y2 = (int(round(float(word) * scale)) for word in os.environ["MARKERS_BOX"].split())
margin = 5 * scale
keep = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)


def meets(box):
    return box[0] <= keep[2] and keep[0] <= box[2] and box[1] <= keep[3] and keep[1] <= box[3]


# the window and a margin cut out of the block, since the checker loads the whole block even for a small box
instances = [inst for inst in block.getInsts()
             if not meets((inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()))]
for inst in instances:
    odb.dbInst_destroy(inst)
shapes = {}
nets = []
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in list(swire.getWires()):
                if not meets((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())):
                    odb.dbSBox_destroy(sbox)
        continue
    rects = eco_hold.wire_shapes(net.getWire())[0] if net.getWire() is not None else []
    if any(meets(rect[1:]) for rect in rects) or any(meets((iterm.getBBox().xMin(), iterm.getBBox().yMin(),
                                                            iterm.getBBox().xMax(), iterm.getBBox().yMax()))
                                                      for iterm in net.getITerms()):
        shapes[net.getName()] = rects
    else:
        nets.append(net)
for net in nets:
    odb.dbNet_destroy(net)
for category in list(block.getMarkerCategories()):
    odb.dbMarkerCategory.destroy(category)
design.evalTclString(f"write_db {os.environ['MARKERS_WINDOW']}")
print(f"route_markers_window: {len(instances)} instances and {len(nets)} nets outside the window removed, "
      f"{sum(1 for _ in block.getInsts())} instances and {len(shapes)} nets kept")

# horizontal M2 segments of signal nets inside the window, by track
layer = block.getDb().getTech().findLayer("M2")
tracks = {}
for name, rects in shapes.items():
    net = block.findNet(name)
    if net.getSigType() in ("POWER", "GROUND") or eco_hold.is_clock(net) or net.getNonDefaultRule() is not None:
        continue
    for shape_layer, left, bottom, right, top in rects:
        if shape_layer.getName() == "M2" and right - left >= scale and x1 < left and right < x2 \
                and y1 < bottom and top < y2:
            tracks.setdefault((bottom + top) // 2, []).append((name, left, right))

# the pair of neighbouring segments nearest the window's centre
center_x, center_y = (x1 + x2) // 2, (y1 + y2) // 2
best = None
for y, segments in tracks.items():
    for name, left, right in segments:
        for other, other_left, other_right in tracks.get(y + layer.getPitch(), ()):
            low, high = max(left, other_left), min(right, other_right)
            if other == name or high - low < scale // 2:
                continue
            distance = abs((low + high) // 2 - center_x) + abs(y - center_y)
            if best is None or distance < best[0]:
                best = (distance, name, other, low + scale // 10, high - scale // 10, y + layer.getPitch())
if best is None:
    sys.exit("route_markers_window: no two neighbouring M2 segments of signal nets in the window")
_, name, other, low, high, y = best

# a piece of the first net's wire laid on its neighbour's track
encoder = odb.dbWireEncoder()
encoder.append(block.findNet(name).getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(low, y)
encoder.addPoint(high, y)
encoder.end()
design.evalTclString(f"write_db {os.environ['MARKERS_PLANTED']}")
with open(os.environ["MARKERS_PLANTED"] + ".json", "w") as handle:
    json.dump({"nets": sorted([name, other]), "layer": "M2", "place": [low / scale, y / scale, high / scale]}, handle)
print(f"route_markers_window: {name} laid over {other} on M2 from ({low / scale:.3f}, {y / scale:.3f}) to "
      f"({high / scale:.3f}, {y / scale:.3f})")
