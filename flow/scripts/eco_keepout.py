# Keep-out beside held clock wires for the ECO's detailed routes. A held net is special wiring, which the router
# keeps only at the LEF's spacing from new wires, while the clock tree's non-default rule asks for twice that.
# Routing obstructions on the tracks beside each held clock wire keep new wires those tracks away. Widening the
# held shapes instead would make them wide metal, whose spacing table on M4 and M5 (72 nm above a width of
# 24 nm) would clear two tracks where the rule clears one.
import odb

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
GRID_UM = 1.0
PIN_TRACKS = 2
CUT_MARGIN_UM = 1.5


def boxes(rects, vias):
    boxes = [(layer.getName(), (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in rects]
    for via, x, y in vias:
        for layer in (via.getBottomLayer(), via.getTopLayer()):
            box = None
            for via_box in via.getBoxes():
                if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == layer.getName():
                    box = (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()) \
                        if box is None else (min(box[0], x + via_box.xMin()), min(box[1], y + via_box.yMin()),
                                             max(box[2], x + via_box.xMax()), max(box[3], y + via_box.yMax()))
            if box is None:
                outline = via.getBBox()
                box = (x + outline.xMin(), y + outline.yMin(), x + outline.xMax(), y + outline.yMax())
            boxes.append((layer.getName(), box))
    return boxes


class _Index:
    def __init__(self, grid, wanted):
        self.grid = grid
        self.wanted = wanted
        self.cells = {}

    def add(self, layer, box, margin, owner=None):
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin, owner)
        g = self.grid
        for gx in range(grown[0] // g, grown[2] // g + 1):
            for gy in range(grown[1] // g, grown[3] // g + 1):
                if (layer, gx, gy) in self.wanted:
                    self.cells.setdefault((layer, gx, gy), []).append(grown)

    def near(self, layer, box, owner):
        g = self.grid
        for gx in range(box[0] // g, box[2] // g + 1):
            for gy in range(box[1] // g, box[3] // g + 1):
                for other in self.cells.get((layer, gx, gy), ()):
                    if other[4] != owner:
                        yield other


def _overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def _cut(band, conflicts, horizontal, minimum):
    """The parts of the band outside every conflict, each conflict cutting the band across its whole depth."""
    low, high = (band[0], band[2]) if horizontal else (band[1], band[3])
    spans = sorted(((c[0], c[2]) if horizontal else (c[1], c[3])) for c in conflicts)
    pieces = []
    for start, end in spans:
        if start > low:
            pieces.append((low, min(start, high)))
        low = max(low, end)
        if low >= high:
            break
    if low < high:
        pieces.append((low, high))
    kept = []
    for start, end in pieces:
        if end - start < minimum:
            continue
        kept.append((start, band[1], end, band[3]) if horizontal else (band[0], start, band[2], end))
    return kept


def layer_rules(block):
    tech = block.getDb().getTech()
    rules = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        rules[name] = (layer, layer.getWidth(), layer.getSpacing(), layer.getPitch())
    return rules


def bands(box, width, spacing, pitch, tracks):
    """The ring of tracks beside one clock shape: from the LEF's spacing out to the far edge of the last kept
    track, so that the nearest new wire lies tracks + 1 pitches away on a track of the same pitch."""
    depth = width + (tracks - 1) * pitch
    x1, y1, x2, y2 = box
    outer = spacing + depth
    return [((x1 - outer, y1 - outer, x2 + outer, y1 - spacing), True),
            ((x1 - outer, y2 + spacing, x2 + outer, y2 + outer), True),
            ((x1 - outer, y1 - spacing, x1 - spacing, y2 + spacing), False),
            ((x2 + spacing, y1 - spacing, x2 + outer, y2 + spacing), False)]


def metal_index(block, shapes, grid, wanted, pins=True):
    """Every shape that a keep-out must not reach: the given net shapes (net name, layer name, box) and the supply
    wiring at the LEF's spacing, and instance pins at PIN_TRACKS pitches so that their access stays open. Cell
    pins on M1 count on M2 and M3, where their access vias land."""
    rules = layer_rules(block)
    index = _Index(grid, wanted)
    for owner, layer, box in shapes:
        if layer in rules:
            index.add(layer, box, rules[layer][2], owner)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    names = [sbox.getTechLayer().getName()]
                for name in names:
                    if name in rules:
                        index.add(name, box, rules[name][2])
    if not pins:
        return index
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                      for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
            rect = iterm.getBBox()
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer in layers:
                for name in (["M2", "M3"] if layer == "M1" else [layer]):
                    if name in rules:
                        index.add(name, box, PIN_TRACKS * rules[name][3])
        # a macro's obstructions are taken as its whole outline on each obstructed layer
        if master.isBlock():
            rect = inst.getBBox()
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for name in {obstruction.getTechLayer().getName() for obstruction in master.getObstructions()
                         if obstruction.getTechLayer() is not None}:
                if name in rules:
                    index.add(name, box, rules[name][2])
    return index


def build(block, clocks, others, tracks, cut_points=(), layers=LAYERS, pins=True):
    """Routing obstructions beside the held clock wires. clocks maps each clock net's name to its decoded
    (rects, vias); others lists the (net name, layer name, box) of every routed net's metal that stays where it
    is, the clock nets' own included, and of the closed block's wires, so that a rerouted net may take its old
    track again. A clock net's keep-out may meet its own shapes, since the router judges
    no rule between two fixed shapes.
    tracks maps a net name to the number of tracks kept free beside it (1 unless named). cut_points are
    (x, y) places where the keep-out is cut back, such as a pin that lost its access point to it. Returns the
    obstructions and a count by layer."""
    scale = block.getDbUnitsPerMicron()
    grid = int(GRID_UM * scale)
    rules = layer_rules(block)
    shapes = {name: [(layer, box) for layer, box in boxes(rects, vias) if layer in layers]
              for name, (rects, vias) in clocks.items()}
    wanted = set()
    for name, items in shapes.items():
        reach = rules["M7"][2] + rules["M7"][1] + (tracks.get(name, 1) - 1) * rules["M7"][3]
        for layer, box in items:
            for gx in range((box[0] - reach) // grid, (box[2] + reach) // grid + 1):
                for gy in range((box[1] - reach) // grid, (box[3] + reach) // grid + 1):
                    wanted.add((layer, gx, gy))
    index = metal_index(block, others, grid, wanted, pins)
    cut = int(CUT_MARGIN_UM * scale)
    for x, y in cut_points:
        for name in layers:
            index.add(name, (x, y, x, y), cut)
    made = []
    count = {name: [0, 0] for name in layers}
    for name, items in sorted(shapes.items()):
        free_tracks = tracks.get(name, 1)
        for layer, box in items:
            tech_layer, width, spacing, pitch = rules[layer]
            for band, horizontal in bands(box, width, spacing, pitch, free_tracks):
                conflicts = [other for other in index.near(layer, band, name) if _overlap(other, band)]
                for piece in _cut(band, conflicts, horizontal, width):
                    made.append(odb.dbObstruction_create(block, tech_layer, *piece))
                    count[layer][0] += 1
                    count[layer][1] += (piece[2] - piece[0]) if horizontal else (piece[3] - piece[1])
    return made, {name: (number, length / scale) for name, (number, length) in count.items()}


def remove(obstructions):
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
