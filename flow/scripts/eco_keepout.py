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
# Along a track the keep-out stops this many pitches short of other metal: 72 nm on M2 and M3, 96 nm on M4 and
# M5, 128 nm on M6 and M7, past the reach of every end-of-line rule of the technology LEF (end-to-end spacing
# of 31 to 40 nm, end-of-line keep-out reaching 31 to 48 nm ahead of a line end) and of its corner spacing (20 to
# 40 nm). Run 024's reroute pass, whose keep-out stopped at the LEF's spacing, counted 20,052 end-of-line,
# 2,022 metal-spacing and 1,072 corner-spacing markers between untouched signal wires and obstructions.
EOL_PITCHES = 2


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
    """Shapes that a keep-out must not reach, by layer and grid cell. A metal shape (margin None) cuts a band by
    the end-of-line rule of _spans; a pin or a cut point (margin in database units) cuts it wherever the shape,
    grown by the margin, meets it. The cells are GRID_UM long along the layer's direction and a quarter of that
    across it (a layer is looked up as horizontal unless named in vertical), so that a band, one track deep,
    meets the shapes of a few tracks only."""

    def __init__(self, grid, wanted, reach, vertical=()):
        self.size = {}
        for layer in reach:
            self.size[layer] = (grid // 4, grid) if layer in vertical else (grid, grid // 4)
        self.wanted = wanted
        self.reach = reach
        self.cells = {}

    def keys(self, layer, box, grow=0):
        size_x, size_y = self.size[layer]
        for gx in range((box[0] - grow) // size_x, (box[2] + grow) // size_x + 1):
            for gy in range((box[1] - grow) // size_y, (box[3] + grow) // size_y + 1):
                yield (layer, gx, gy)

    def add(self, layer, box, margin=None, owner=None):
        item = (box[0], box[1], box[2], box[3], owner, margin)
        grow = self.reach[layer] if margin is None else margin
        for key in self.keys(layer, box, grow):
            if key in self.wanted:
                self.cells.setdefault(key, []).append(item)

    def near(self, layer, box, owner):
        # a shape in several cells is yielded once for each, which repeats its spans and changes no cut
        for key in self.keys(layer, box):
            for other in self.cells.get(key, ()):
                if other[4] != owner:
                    yield other


def _spans(other, band, horizontal, spacing, pitch):
    """The stretches of a band, along its length, that one other shape forbids. A pin or cut point forbids the
    band where it meets the shape grown by its margin. A metal shape on a track that the band covers, or nearer
    to the band than the LEF's spacing, forbids its own length and EOL_PITCHES pitches on each side; one on the
    next track beside the band forbids EOL_PITCHES pitches on each side of each of its two ends, where its
    end-of-line rules reach across to the band. A shape further away forbids nothing."""
    x1, y1, x2, y2, _, margin = other
    if horizontal:
        low, high, side_low, side_high = x1, x2, y1, y2
        band_low, band_high, band_side_low, band_side_high = band[0], band[2], band[1], band[3]
    else:
        low, high, side_low, side_high = y1, y2, x1, x2
        band_low, band_high, band_side_low, band_side_high = band[1], band[3], band[0], band[2]
    if margin is not None:
        if low - margin < band_high and band_low < high + margin and side_low - margin < band_side_high \
                and band_side_low < side_high + margin:
            return [(low - margin, high + margin)]
        return []
    eol = EOL_PITCHES * pitch
    if high + eol <= band_low or band_high <= low - eol:
        return []
    gap = max(band_side_low - side_high, side_low - band_side_high, 0)
    if gap < spacing:
        return [(low - eol, high + eol)]
    if gap < spacing + pitch:
        return [(low - eol, low + eol), (high - eol, high + eol)]
    return []


def _cut(band, spans, horizontal, minimum):
    """The parts of the band outside every forbidden span, each span cutting the band across its whole depth."""
    low, high = (band[0], band[2]) if horizontal else (band[1], band[3])
    pieces = []
    for start, end in sorted(spans):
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


def layer_reach(rules):
    """How far from a shape, in database units, its cut can reach a band, by layer (_spans)."""
    return {name: max(EOL_PITCHES * pitch, spacing + pitch) + 1 for name, (_, _, spacing, pitch) in rules.items()}


def vertical_layers(rules):
    return {name for name, (layer, _, _, _) in rules.items() if layer.getDirection() == "VERTICAL"}


def bands(box, width, spacing, pitch, tracks):
    """The rings of tracks beside one clock shape, one ring a track: the first from the LEF's spacing out to one
    wire's width, each further ring one pitch out, so that the nearest new wire lies tracks + 1 pitches away on a
    track of the same pitch. Each ring is one wire wide: an obstruction as wide as two tracks is wide metal, and
    the spacing table of M4 and M5 then keeps every neighbour 72 nm from it (run 024's reroute pass, with one
    obstruction over both tracks beside the clk port net, counted 61 metal-spacing markers there)."""
    x1, y1, x2, y2 = box
    found = []
    for track in range(tracks):
        near = spacing + track * pitch
        far = near + width
        found += [((x1 - far, y1 - far, x2 + far, y1 - near), True),
                  ((x1 - far, y2 + near, x2 + far, y2 + far), True),
                  ((x1 - far, y1 - near, x1 - near, y2 + near), False),
                  ((x2 + near, y1 - near, x2 + far, y2 + near), False)]
    return found


def metal_index(block, shapes, grid, wanted, pins=True):
    """Every shape that a keep-out must not reach: the given net shapes (net name, layer name, box), the supply
    wiring and the macros' obstructed layers as metal (_spans), and instance pins at PIN_TRACKS pitches so that
    their access stays open. Cell pins on M1 count on M2 and M3, where their access vias land."""
    rules = layer_rules(block)
    index = _Index(grid, wanted, layer_reach(rules), vertical_layers(rules))
    for owner, layer, box in shapes:
        if layer in rules:
            index.add(layer, box, None, owner)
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
                        index.add(name, box)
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
                    index.add(name, box)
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
    cells = _Index(grid, wanted, layer_reach(rules), vertical_layers(rules))
    for name, items in shapes.items():
        reach = rules["M7"][2] + rules["M7"][1] + (tracks.get(name, 1) - 1) * rules["M7"][3]
        for layer, box in items:
            wanted.update(cells.keys(layer, box, reach))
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
                spans = [span for other in index.near(layer, band, name)
                         for span in _spans(other, band, horizontal, spacing, pitch)]
                for piece in _cut(band, spans, horizontal, width):
                    made.append(odb.dbObstruction_create(block, tech_layer, *piece))
                    count[layer][0] += 1
                    count[layer][1] += (piece[2] - piece[0]) if horizontal else (piece[3] - piece[1])
    return made, {name: (number, length / scale) for name, (number, length) in count.items()}


def remove(obstructions):
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
