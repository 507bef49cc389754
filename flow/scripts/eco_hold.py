# Routes only the nets that an ECO touched, under openroad -python. Every other routed signal net is held for the
# route as special wiring with the shapes of its wires, so that the detailed router neither reroutes nor moves it
# and its work follows the size of the patch; afterwards the held nets get their own wires back unchanged.
import json
import os
import re
import shutil
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_keepout  # noqa: E402

# held shapes within this distance of a corner-spacing marker are copied as obstructions in a corner round
# (held_copies)
COPY_MARGIN_UM = 1.0


def _other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer.getName() == bottom.getName() else bottom


def wire_shapes(wire):
    """Rectangles and vias of a routed wire, decoded as the database's own shape iterator does: a segment
    extends half its width past each end unless the point gives its own extension, a rule sets the width, and
    a rectangle is relative to the last point. Virtual and short paths draw nothing."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects, vias = [], []
    points = {}
    layer = rule = None
    width = 0
    drawn = True
    last = None  # (x, y, extension) of the path's last point

    def layer_width():
        if rule is not None:
            layer_rule = rule.getNonDefaultRule().getLayerRule(layer) if rule.getNonDefaultRule() else None
            if layer_rule is not None:
                return layer_rule.getWidth()
        return layer.getWidth()

    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            width = layer_width()
            drawn = op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION)
            last = None
            if op == odb.dbWireDecoder.JUNCTION:
                x, y = points[decoder.getJunctionValue()]
                last = (x, y, width // 2)
        elif op == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            width = layer_width()
            if last is not None:
                last = (last[0], last[1], width // 2)
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None and drawn and (x, y) != last[:2]:
                x0, y0, e0 = last
                half = width // 2
                if y == y0:
                    low, high = (x0, e0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif x == x0:
                    low, high = (y0, e0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    raise ValueError(f"{wire.getNet().getName()}: diagonal segment")
                # the database's own shape of the segment must agree
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                box = shape.getBox()
                if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != rects[-1][1:] \
                        or shape.getTechLayer().getName() != layer.getName():
                    raise ValueError(f"{wire.getNet().getName()}: segment {rects[-1][1:]} decoded, "
                                     f"the database has {(box.xMin(), box.yMin(), box.xMax(), box.yMax())}")
            last = (x, y, extension)
            points[decoder.getJunctionId()] = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if last is None:
                raise ValueError(f"{wire.getNet().getName()}: via without a point")
            vias.append((via, last[0], last[1]))
            points[decoder.getJunctionId()] = last[:2]
            layer = _other_layer(via, layer)
            width = layer_width()
            last = (last[0], last[1], width // 2)
        elif op == odb.dbWireDecoder.RECT:
            # the decoder gives a rectangle's offsets only by reference, which Python cannot pass; they are the
            # four operands from the operation's index in the wire's data
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            if last is None:
                raise ValueError(f"{wire.getNet().getName()}: rectangle without a point")
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            raise ValueError(f"{wire.getNet().getName()}: wire opcode {op} not known")
    return rects, vias


def shapes_box(rects, vias):
    """Bounding box of the decoded shapes, to be compared with the wire's own."""
    xs, ys = [], []
    for _, x1, y1, x2, y2 in rects:
        xs += [x1, x2]
        ys += [y1, y2]
    for via, x, y in vias:
        box = via.getBBox()
        xs += [x + box.xMin(), x + box.xMax()]
        ys += [y + box.yMin(), y + box.yMax()]
    return min(xs), min(ys), max(xs), max(ys)


def hold(block, routed, only=None):
    """Holds every routed signal net whose name is not in routed, or only the nets named in only: its wire is
    detached (kept in the block) and its shapes become special wiring. Returns the held nets with their wires,
    guides and decoded shapes."""
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed or (only is not None and net.getName() not in only):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        rects, vias = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in rects:
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(swire, via, x, y, "NONE")
        # the router reads a special net's guides and stops on them (DRT-0218), so they are kept aside
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
                   guide.isConnectedToTerm()) for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides, rects, vias))
    return held


def release(held):
    """Gives each held net its own wire back and removes the special copy of its shapes."""
    for net, wire, guides, _, _ in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
        # a new guide goes to the head of the net's list, and the router reads them in order
        for layer, via_layer, box, congested, jumper, to_term in reversed(guides):
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)


def pin_guides(block, net, margin_um=2.0):
    """Replaces a net's guides by one box over its pins, widened by the margin and kept inside the die, on every
    routing layer from M1 to M7, each joined to the layer above it."""
    scale = block.getDbUnitsPerMicron()
    margin = int(margin_um * scale)
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        raise ValueError(f"{net.getName()}: no pins")
    die = block.getDieArea()
    box = odb.Rect(max(die.xMin(), min(b.xMin() for b in boxes) - margin),
                   max(die.yMin(), min(b.yMin() for b in boxes) - margin),
                   min(die.xMax(), max(b.xMax() for b in boxes) + margin),
                   min(die.yMax(), max(b.yMax() for b in boxes) + margin))
    tech = block.getDb().getTech()
    layers = [tech.findLayer(f"M{number}") for number in range(1, 8)]
    net.clearGuides()
    for layer, above in zip(layers, layers[1:] + [None]):
        odb.dbGuide_create(net, layer, above if above is not None else layer, box, False)


def violations(report):
    """Violations in a detailed-route report: type, the nets named among their sources, and the layer."""
    found = []
    with open(report) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("violation type:"):
            raise ValueError(f"{report}: line {index + 1} not read: {line!r}")
        kind = line.split(":", 1)[1].strip()
        sources = lines[index + 1].strip()
        place = lines[index + 2].strip()
        if not sources.startswith("srcs:") or not place.startswith("bbox ="):
            raise ValueError(f"{report}: violation at line {index + 1} not read")
        nets = [item[4:] for item in sources[5:].split() if item.startswith("net:")]
        found.append((kind, nets, place))
        index += 3
    return found


def keepout_tracks():
    """Tracks kept free beside each named clock net, from ECO_KEEPOUT_TRACKS ("net=tracks ..."); one beside
    every other clock net."""
    tracks = {}
    for item in os.environ.get("ECO_KEEPOUT_TRACKS", "").split():
        name, _, number = item.rpartition("=")
        tracks[name] = int(number)
    return tracks


def routed_boxes(block, skip=()):
    """(net name, layer name, box) of every ordinary routed net's wires outside skip."""
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in skip:
            continue
        rects, vias = wire_shapes(net.getWire())
        found += [(net.getName(), layer, box) for layer, box in eco_keepout.boxes(rects, vias)]
    return found


def start_boxes():
    """(net name, layer name, box) of every routed net's wires in the closed block (ECO_START_DB): the keep-out
    is cut back wherever the block itself had metal, so that a net routed again may take its old track and the
    clock nets keep the block's neighbours."""
    import hashlib
    import pickle

    path = os.environ["ECO_START_DB"]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    # the closed block's shapes are read once a build: a later round or pass of the ECO finds them by the
    # database's content
    cache = os.path.join(os.environ["ECO_BUILD"], "stamps", f"start_boxes.{digest.hexdigest()[:16]}.pickle") \
        if os.environ.get("ECO_BUILD") else None
    if cache is not None and os.path.exists(cache):
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = routed_boxes(database.getChip().getBlock())
    database.destroy(database)
    if cache is not None:
        os.makedirs(os.path.dirname(cache), exist_ok=True)
        with open(f"{cache}.new", "wb") as handle:
            pickle.dump(found, handle, protocol=pickle.HIGHEST_PROTOCOL)
        os.replace(f"{cache}.new", cache)
    return found


def clock_keepout(block, held, cut_points, label):
    """Routing obstructions beside every held clock net (eco_keepout.py), cut back at the other nets' metal, the
    closed block's included, at the pins and at cut_points. Returns them, to be removed before the database is written."""
    clocks = {}
    others = routed_boxes(block) + start_boxes()
    for net, _, _, rects, vias in held:
        others += [(net.getName(), layer, box) for layer, box in eco_keepout.boxes(rects, vias)]
        if is_clock(net) or net.getNonDefaultRule() is not None:
            clocks[net.getName()] = (rects, vias)
    obstructions, count = eco_keepout.build(block, clocks, others, keepout_tracks(), cut_points)
    summary = ", ".join(f"{layer} {number} ({length:.0f} um)" for layer, (number, length) in count.items())
    print(f"eco_hold: {label}: keep-out beside {len(clocks)} held clock nets, {summary}"
          + (f", cut back at {len(cut_points)} pins" if cut_points else ""), flush=True)
    return obstructions


def held_copies(block, held, zones, cut_points, label, margin_um=COPY_MARGIN_UM):
    """Routing obstructions over the held nets' shapes on M2 to M7 within margin_um of each zone (a
    corner-spacing marker of the check, in database units), but within the keep-out's cut margin of a cut
    point. The router counts no corner-to-corner spacing between its own wires and held wiring, and does count
    it against obstructions, so that a corner round with these copies sees both sides of each pair; without
    them, run 020's corner round took 724 markers to 558, 213 of them the same pairs. Two fixed shapes are judged
    against each other by no rule, so a copy stands on its held wire. The copies stay near the markers: laid over
    every held clock shape in run 025's reroute passes, they stopped the router on DRT-1231 at scan flops' SE
    pins, likely because the router gives every instance of a master and orientation the access points of one
    of them (not traced). In run 025's one corner round with copies within 1 um, all 137 pairs were cleared and
    68 new ones came where the rerouted nets met held wires away from the markers. The zones of every corner
    round so far are kept: in run 027's repair stage, with only the last round's markers copied, the same nets
    went back and forth between two routes, at 6, 6, 4 and 8 pairs after four rounds."""
    if not zones:
        return []
    scale = block.getDbUnitsPerMicron()
    margin = int(margin_um * scale)
    cut = int(eco_keepout.CUT_MARGIN_UM * scale)
    grid = 5 * scale
    index = {}
    for zone in zones:
        grown = (zone[0] - margin, zone[1] - margin, zone[2] + margin, zone[3] + margin)
        for gx in range(grown[0] // grid, grown[2] // grid + 1):
            for gy in range(grown[1] // grid, grown[3] // grid + 1):
                index.setdefault((gx, gy), []).append(grown)

    def near(box):
        for gx in range(box[0] // grid, box[2] // grid + 1):
            for gy in range(box[1] // grid, box[3] // grid + 1):
                for zone in index.get((gx, gy), ()):
                    if zone[0] < box[2] and box[0] < zone[2] and zone[1] < box[3] and box[1] < zone[3]:
                        return True
        return False

    rules = eco_keepout.layer_rules(block)
    made = []
    for _, _, _, rects, vias in held:
        for layer, box in eco_keepout.boxes(rects, vias):
            if layer not in rules or not near(box):
                continue
            if any(box[0] - cut < x < box[2] + cut and box[1] - cut < y < box[3] + cut for x, y in cut_points):
                continue
            made.append(odb.dbObstruction_create(block, rules[layer][0], *box))
    print(f"eco_hold: {label}: {len(made)} obstructions over held shapes within {margin_um} um of {len(zones)} "
          f"corner-spacing markers", flush=True)
    return made


def is_clock(net):
    """A net of a clock tree: its sinks are clock pins, or the tree builder named it. Such nets stay held unless
    the patch touched them: in run 019 the first round freed 188 of them beside new cells, the root and
    trunks among them, and their new wires moved the clock arrivals of untouched registers by a few
    picoseconds, enough to break hold at FF (2 endpoints in shift, 1 in func)."""
    if net.getSigType() == "CLOCK" or net.getName().startswith(("clknet_", "clk_regs")):
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "clk")
               for iterm in net.getITerms() if iterm.isInputSignal())


def nets_near(block, zones, skip, layers=("M1", "M2", "M3"), grid_um=5.0):
    """Names of the routed signal nets outside skip with a wire or via on the given layers that meets one of the
    zones (boxes in database units). Clock nets are left out (is_clock)."""
    grid = int(grid_um * block.getDbUnitsPerMicron())
    index = {}
    for zone in zones:
        for gx in range(zone[0] // grid, zone[2] // grid + 1):
            for gy in range(zone[1] // grid, zone[3] // grid + 1):
                index.setdefault((gx, gy), []).append(zone)

    def meets(x1, y1, x2, y2):
        for gx in range(x1 // grid, x2 // grid + 1):
            for gy in range(y1 // grid, y2 // grid + 1):
                for zx1, zy1, zx2, zy2 in index.get((gx, gy), ()):
                    if x1 <= zx2 and zx1 <= x2 and y1 <= zy2 and zy1 <= y2:
                        return True
        return False

    found = set()
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in skip or net.getWire() is None or is_clock(net):
            continue
        rects, vias = wire_shapes(net.getWire())
        if any(layer.getName() in layers and meets(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects) or any(
                via.getBottomLayer().getName() in layers and meets(x + via.getBBox().xMin(), y + via.getBBox().yMin(),
                                                                  x + via.getBBox().xMax(), y + via.getBBox().yMax())
                for via, x, y in vias):
            found.add(name)
    return found


def _layer_boxes(rects, vias):
    """(layer name, box) of each wire rectangle, and of each via on both of its layers (its whole outline)."""
    boxes = [(layer.getName(), (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in rects]
    for via, x, y in vias:
        box = via.getBBox()
        outline = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
        boxes += [(via.getBottomLayer().getName(), outline), (via.getTopLayer().getName(), outline)]
    return boxes


def widened(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def wire_guides(block, net, rects, vias, margin_um=0.5, pin_margin_um=1.0):
    """Replaces a net's guides by its own wiring: each segment widened by the margin on its layer, each via on
    both of its layers, and a box around each pin on every routing layer, each joined to the layer above it,
    since a macro's pins lie on M4 and the router may reach a pin from above. The guides are then connected
    wherever the wires were, and cover every pin."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def clipped(x1, y1, x2, y2, margin):
        return odb.Rect(max(die.xMin(), x1 - margin), max(die.yMin(), y1 - margin),
                        min(die.xMax(), x2 + margin), min(die.yMax(), y2 + margin))

    margin = int(margin_um * scale)
    pin_margin = int(pin_margin_um * scale)
    tech = block.getDb().getTech()
    layers = [tech.findLayer(f"M{number}") for number in range(1, 8)]
    net.clearGuides()
    for layer, x1, y1, x2, y2 in rects:
        odb.dbGuide_create(net, layer, layer, clipped(x1, y1, x2, y2, margin), False)
    for via, x, y in vias:
        bottom, top = via.getBottomLayer(), via.getTopLayer()
        odb.dbGuide_create(net, bottom, top, clipped(x, y, x, y, margin), False)
        odb.dbGuide_create(net, top, top, clipped(x, y, x, y, margin), False)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        area = clipped(box.xMin(), box.yMin(), box.xMax(), box.yMax(), pin_margin)
        for layer, above in zip(layers, layers[1:] + [None]):
            odb.dbGuide_create(net, layer, above if above is not None else layer, area, False)


def free(block, names):
    """The nets lose their wires and their guides, which were made for the access points of the start database:
    the router chooses those again beside new cells and stops on old guides that miss them (DRT-0218), and the
    incremental global route does not route nets again whose pins did not change. Each net gets guides along
    its old wires instead (wire_guides), or over its pins if it had none (pin_guides)."""
    for name in sorted(names):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            rects, vias = wire_shapes(wire)
            odb.dbWire_destroy(wire)
            wire_guides(block, net, rects, vias)
        else:
            pin_guides(block, net)


def next_nets(block, found, report, first_round):
    """The nets of the next round: the signal nets named in the violations, and the nets routed in the first
    round whose wires on M1 to M3 meet a violation or those nets' pins. Returns (to_route, message)."""
    scale = block.getDbUnitsPerMicron()
    to_route = set()
    places = []
    for _, nets, place in found:
        numbers = re.findall(r"-?\d+\.?\d*", place.split("on Layer")[0])
        if len(numbers) != 4:
            return None, f"{report}: violation place not read: {place}"
        x1, y1, x2, y2 = (int(round(float(number) * scale)) for number in numbers)
        margin = int(0.5 * scale)
        places.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
        for name in nets:
            net = block.findNet(name)
            if net is None:
                return None, f"{report} names net {name}, which is not in the block"
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                to_route.add(name)
    if not to_route:
        return None, f"{len(found)} violations between special nets only, see {report}"
    for name in to_route:
        net = block.findNet(name)
        places += [widened(iterm.getBBox(), int(0.2 * scale)) for iterm in net.getITerms()]
    # only nets that the first round routed are freed beside the violations: five nets that it held were
    # rejected by the router in a second round, with guides along their own wires (DRT-0218, run 018)
    neighbours = nets_near(block, places, to_route) & first_round
    return to_route | neighbours, None


def _tcl(design, command):
    design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
    failed = design.evalTclString("set ::eco_failed") != "0"
    return design.evalTclString("set ::eco_message") if failed else None


def corner_nets(block, found, routed_all):
    """The nets to route again for corner-spacing markers: of each marker's signal nets, those that the ECO has
    routed, else those that are not clock nets, else all of them, so that untouched clock wiring stays held
    where it can."""
    names = set()
    for _, nets, _ in found:
        signal = [name for name in nets if block.findNet(name) is not None and not block.findNet(name).isSpecial()
                  and block.findNet(name).getSigType() not in ("POWER", "GROUND")]
        plain = [name for name in signal if not is_clock(block.findNet(name))]
        routed = [name for name in plain if name in routed_all]
        names |= set(routed or plain or signal)
    return names


def pin_without_access(log):
    """The pin named by the router's DRT-1231 stop in a round's log, or None."""
    with open(log) as handle:
        for line in handle:
            match = re.search(r"DRT-1231\] Pin (\S+) does not have access point", line)
            if match:
                return match.group(1)
    return None


def pin_place(block, pin):
    """The centre of an instance pin named as the router names it, in database units, or None."""
    inst_name, _, term_name = pin.rpartition("/")
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
    iterm = inst.findITerm(term_name) if inst is not None else None
    if iterm is None:
        return None
    box = iterm.getBBox()
    return [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]


def pin_net(block, pin):
    """The signal net on an instance pin named as the router names it (instance/pin)."""
    inst_name, _, term_name = pin.rpartition("/")
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
    if inst is None:
        return None
    iterm = inst.findITerm(term_name)
    if iterm is None or iterm.getNet() is None or iterm.getNet().isSpecial():
        return None
    return iterm.getNet().getName()


def _session(path, log, threads):
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                              env=dict(os.environ, ECO_HOLD_STATE=path, NUM_CORES=str(threads)),
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        for line in handle:
            if line.startswith("eco_hold:"):
                print(line.rstrip(), flush=True)
    return code


def route(design, block, names, drc_report, zones, work, threads, rounds=6, end_iter=12, retries=5, corner_rounds=1,
          check=True, copy_zones=()):
    """Detailed route of the nets named in names, with every other routed signal net held. The nets whose wires
    on M1 to M3 meet a zone (the new or changed cells) are routed too, so that the router can move them aside
    for the new pins. Where violations remain, the signal nets named in them and the nets on M1 to M3 at the
    violations and at those nets' pins are routed again, again with every other net held.

    A round that ends with no violation is followed by a check of the whole routed block with the router's
    own checker (check_main below). The router does not count corner-to-corner spacing between the wires that
    it routes and held wiring: run 019 ended its route with no violation counted and 772 such pairs at
    sign-off, which the checker finds on the routed database as well. The nets in corner-spacing markers are
    routed again in a round of their own, at most corner_rounds times. That does not converge: in run 020 one
    such round and its follow-up took 724 markers to 558, 213 of them the same pairs at the same places,
    because the router again does not see the held side. The markers left are reported and left to
    sign-off's routing check. With check False the route ends at the first round with no violation, unchecked:
    the route and repair stages leave corner spacing to the reroute stage (flow/scripts/eco_reroute.py), whose
    passes see both sides of each pair, and their checks took about 15 minutes of each stage in run 020. Rounds
    stop after end_iter iterations but the last, which runs the router's full schedule.

    Held clock nets keep routing obstructions on the tracks beside them (clock_keepout). A round that stops on
    DRT-1231 (a pin without access point, on an untouched net, as in run 017) is run again with that keep-out
    cut back around the pin, and if it stops on the same pin again, with that pin's net freed too, as the
    sign-off closing notes advise.

    Each round runs in an OpenROAD process of its own (round_main below), from the database that the round
    before it wrote: a second detailed_route in one session stopped on the router's own state (DRT-0218 on
    nets that it had held, then DRT-0053, run 018). The session that calls this keeps the block as it was
    before the route. Returns (message, database, markers): message is None when the route ends with no
    violation, database is the routed database of the last round that ran, and markers is the number of
    corner-spacing markers that the last check found on it, or None when check is False."""
    os.makedirs(work, exist_ok=True)
    to_route = set(names)
    neighbours = nets_near(block, zones, to_route)
    free(block, neighbours)
    to_route |= neighbours
    print(f"eco_hold: {len(neighbours)} nets beside the {len(zones)} changed cells are routed again too", flush=True)
    start = os.path.join(work, "round0.odb")
    message = _tcl(design, f"write_db {start}")
    if message is not None:
        return f"write_db {start}: {message}", None, None
    state = {"first_round": sorted(to_route), "to_route": sorted(to_route), "free": [], "in": start,
             "routed_all": sorted(to_route), "check": False, "copy_zones": list(copy_zones)}
    routed = None
    corners_done = 0
    fewest = None
    cut_pins = []
    for round_number in range(1, rounds + 1):
        state.update(round=round_number, end_iter=None if round_number == rounds else end_iter, check=False,
                     out=os.path.join(work, f"round{round_number}.odb"),
                     report=f"{drc_report}.round{round_number}",
                     result=os.path.join(work, f"round{round_number}.json"))
        path = os.path.join(work, f"round{round_number}_state.json")
        log = os.path.join(work, f"round{round_number}.log")
        for attempt in range(retries + 1):
            with open(path, "w") as handle:
                json.dump(state, handle)
            for stale in (state["out"], state["result"], state["report"]):
                if os.path.exists(stale):
                    os.remove(stale)
            print(f"eco_hold: round {round_number}: {len(state['to_route'])} nets to route, log {log}", flush=True)
            code = _session(path, log, threads)
            pin = pin_without_access(log)
            if pin is None or attempt == retries:
                break
            shutil.copyfile(log, f"{log}.stop{attempt + 1}")
            place = pin_place(block, pin)
            if place is not None and pin not in cut_pins:
                cut_pins.append(pin)
                state["cut_points"] = state.get("cut_points", []) + [place]
                print(f"eco_hold: round {round_number}: DRT-1231 on {pin}; the clock keep-out is cut back within "
                      f"{eco_keepout.CUT_MARGIN_UM} um of ({place[0] / 1000:.3f}, {place[1] / 1000:.3f}) and the "
                      f"round runs again", flush=True)
                continue
            net = pin_net(block, pin)
            if net is None:
                return f"round {round_number}: DRT-1231 on {pin}, whose net is not a signal net (log {log})", routed, None
            print(f"eco_hold: round {round_number}: DRT-1231 on {pin}; its net {net} is freed and the round runs "
                  f"again", flush=True)
            state.update(to_route=sorted(set(state["to_route"]) | {net}), free=sorted(set(state["free"]) | {net}),
                         routed_all=sorted(set(state["routed_all"]) | {net}))
        if code != 0 or not os.path.exists(state["result"]):
            return f"round {round_number} ended with exit code {code} and no result, see {log}", routed, None
        with open(state["result"]) as handle:
            result = json.load(handle)
        if result["error"] is not None:
            return f"round {round_number}: {result['error']} (log {log})", routed, None
        routed = state["out"]
        shutil.copyfile(state["report"], drc_report)
        if result["violations"] > 0:
            if result["next"] is None:
                return f"round {round_number}: {result['violations']} violations, {result['message']}", routed, None
            state.update(to_route=result["next"], free=result["next"], **{"in": routed},
                         routed_all=sorted(set(state["routed_all"]) | set(result["next"])))
            continue

        if not check:
            return None, routed, None
        # the router counts no violation: the whole block is checked for corner spacing
        check = dict(state, check=True, report=f"{drc_report}.check{round_number}",
                     result=os.path.join(work, f"check{round_number}.json"), **{"in": routed})
        check_path = os.path.join(work, f"check{round_number}_state.json")
        check_log = os.path.join(work, f"check{round_number}.log")
        with open(check_path, "w") as handle:
            json.dump(check, handle)
        if os.path.exists(check["result"]):
            os.remove(check["result"])
        code = _session(check_path, check_log, threads)
        if code != 0 or not os.path.exists(check["result"]):
            return f"check after round {round_number} ended with exit code {code} and no result, see {check_log}", \
                routed, None
        with open(check["result"]) as handle:
            result = json.load(handle)
        if result["error"] is not None:
            return f"check after round {round_number}: {result['error']} (log {check_log})", routed, None
        if fewest is None or result["violations"] < fewest[0]:
            fewest = (result["violations"], routed, check["report"])
        if result["violations"] == 0 or corners_done == corner_rounds:
            # a corner round can leave more pairs than the round before it, so the route with the fewest is kept
            print(f"eco_hold: {fewest[0]} corner-spacing markers left after {corners_done} corner rounds, in "
                  f"{fewest[1]}, see {fewest[2]}", flush=True)
            return None, fewest[1], fewest[0]
        corners_done += 1
        if not result["next"]:
            return f"check after round {round_number}: {result['violations']} corner-spacing markers between special " \
                   f"nets only, see {check['report']}", routed, None
        state.update(to_route=result["next"], free=result["next"], **{"in": routed},
                     routed_all=sorted(set(state["routed_all"]) | set(result["next"])),
                     copy_zones=state["copy_zones"] + result["zones"])
    return f"violations remain after {rounds} rounds, see {drc_report}", routed, None


def _markers_near(first, second, tolerance):
    """The markers of first that second also has: the same type, nets and layer, and a box within the
    tolerance."""
    index = {}
    for kind, nets, place, box in second:
        index.setdefault((kind, tuple(sorted(nets)), place.split("on Layer")[-1]), []).append(box)
    kept = []
    for kind, nets, place, box in first:
        for other in index.get((kind, tuple(sorted(nets)), place.split("on Layer")[-1]), ()):
            if all(abs(a - b) <= tolerance for a, b in zip(box, other)):
                kept.append((kind, nets, place, box))
                break
    return kept


def check_main(state, finish, result):
    """The check after a round with no violation, in a session of its own: the router's checker on the whole
    routed block, in vertical strips that overlap by a micron, since one check of the whole block took 39 GB.
    The checker also reports false markers where its tiles cut a wire: on the block's closed database, which
    sign-off's routing check passes, one pass found 76 corner-spacing markers between nets. The block is
    therefore checked twice, the second time with its gcell grid moved by half a tile, and only a marker that
    both passes report counts. The nets in corner-spacing markers between nets are the next round's
    (corner_nets). Markers on single nets (end-of-line keep-out, spacing and width within one net's own
    wires), which the checker also reports on the closed database, decide nothing here."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    for command in ("source flow/scripts/kit.tcl", f"read_db {state['in']}"):
        message = _tcl(design, command)
        if message is not None:
            finish(f"{command}: {message}")
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    grid = block.getGCellGrid()
    if grid is None:
        finish(f"{state['in']} has no gcell grid")
    xs, ys = grid.getGridX(), grid.getGridY()
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    strips = 8
    overlap = scale
    width = (die.dx() + strips - 1) // strips
    passes = []
    for number, shift in enumerate((0, 7 * step_x // 2)):
        if shift:
            # the checker's tiles are seven gcells on a side
            shift_y = 7 * step_y // 2
            grid.resetGrid()
            grid.addGridPatternX(die.xMin() + shift, (die.dx() - shift) // step_x, step_x)
            grid.addGridPatternY(die.yMin() + shift_y, (die.dy() - shift_y) // step_y, step_y)
        found = {}
        for strip in range(strips):
            x1 = max(die.xMin(), die.xMin() + strip * width - overlap)
            x2 = min(die.xMax(), die.xMin() + (strip + 1) * width + overlap)
            report = f"{state['report']}.{number}.{strip}"
            if os.path.exists(report):
                os.remove(report)
            message = _tcl(design, f"drt::check_drc -box {{{x1} {die.yMin()} {x2} {die.yMax()}}} "
                                   f"-output_file {report}")
            if message is not None:
                finish(f"check_drc on strip {strip} of pass {number}: {message}")
            if not os.path.exists(report):
                finish(f"check_drc wrote no report {report}")
            try:
                markers = violations(report)
            except ValueError as error:
                finish(str(error))
            for kind, nets, place in markers:
                numbers = re.findall(r"-?\d+\.?\d*", place.split("on Layer")[0])
                if len(numbers) != 4:
                    finish(f"{report}: marker place not read: {place}")
                box = tuple(int(round(float(value) * scale)) for value in numbers)
                found[(kind, tuple(sorted(nets)), place)] = (kind, nets, place, box)
        passes.append(list(found.values()))
        kinds = {}
        for kind, _, _, _ in found.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"eco_hold: check after round {state['round']}, pass {number + 1}: markers by type {kinds}", flush=True)
    kept = _markers_near(passes[0], passes[1], int(0.01 * scale))
    corner = [(kind, nets, place) for kind, nets, place, _ in kept
              if kind == "Corner Spacing" and len(set(nets)) > 1]
    with open(state["report"], "w") as handle:
        for kind, nets, place in sorted(corner, key=lambda marker: marker[2]):
            handle.write(f"violation type: {kind}\n\tsrcs: {' '.join('net:' + name for name in nets)}\n\t{place}\n")
    result["violations"] = len(corner)
    result["next"] = sorted(corner_nets(block, corner, set(state["routed_all"])))
    result["zones"] = [list(box) for kind, nets, _, box in kept if kind == "Corner Spacing" and len(set(nets)) > 1]
    print(f"eco_hold: check after round {state['round']}: {len(corner)} corner-spacing markers between nets in "
          f"both passes, {len(result['next'])} nets to route again", flush=True)
    finish()


def round_main():
    """One round of route, in a session of its own: reads the state file that route wrote, frees the nets
    named under free, holds every routed net outside to_route, routes, gives the held nets back, writes the
    database and a result file with the violations and the nets of the next round."""
    from openroad import Design, Tech

    with open(os.environ["ECO_HOLD_STATE"]) as handle:
        state = json.load(handle)
    result = {"error": None, "violations": None, "next": None, "message": None}

    def finish(error=None):
        result["error"] = error
        with open(state["result"], "w") as handle:
            json.dump(result, handle)
        sys.exit(0)

    if state["check"]:
        check_main(state, finish, result)
    # the Tech object must outlive the design, or the first command ends in a segmentation fault
    tech = Tech()
    design = Design(tech)
    for command in ("source flow/scripts/kit.tcl", f"read_db {state['in']}",
                    "set_routing_layers -signal $signal_layers -clock $clock_layers"):
        message = _tcl(design, command)
        if message is not None:
            finish(f"{command}: {message}")
    block = design.getBlock()
    to_route = set(state["to_route"])
    missing = [name for name in to_route if block.findNet(name) is None]
    if missing:
        finish(f"{len(missing)} nets to route are not in the block, first {missing[0]}")
    free(block, state["free"])
    held = hold(block, to_route)
    waiting = sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is None
                  and net.getITermCount() + net.getBTermCount() > 1)
    print(f"eco_hold: round {state['round']}: {len(held)} routed nets held as special wiring, {waiting} nets "
          f"to route", flush=True)
    obstructions = clock_keepout(block, held, state.get("cut_points", []), f"round {state['round']}")
    obstructions += held_copies(block, held, state.get("copy_zones", []), state.get("cut_points", []),
                                f"round {state['round']}")
    # the router ends with a segmentation fault in dbITerm::setAccessPoint when it writes its access points
    # over those that the database keeps from an earlier route and the block holds special signal nets; it
    # computes them again in any case, so the old ones are removed first
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)
    limit = "" if state["end_iter"] is None else f" -droute_end_iter {state['end_iter']}"
    message = _tcl(design, f"detailed_route -output_drc {state['report']} -verbose 1{limit}")
    eco_keepout.remove(obstructions)
    release(held)
    if message is not None:
        finish(f"detailed_route: {message}")
    unrouted = [net.getName() for net in block.getNets() if net.getName() in to_route
                and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
    if unrouted:
        finish(f"{len(unrouted)} nets left without wires, first {unrouted[0]}")
    message = _tcl(design, f"write_db {state['out']}")
    if message is not None:
        finish(f"write_db {state['out']}: {message}")
    if not os.path.exists(state["report"]):
        finish(f"the router wrote no report {state['report']}")
    try:
        found = violations(state["report"])
    except ValueError as error:
        finish(str(error))
    result["violations"] = len(found)
    print(f"eco_hold: round {state['round']}: {len(found)} violations", flush=True)
    if found:
        names, message = next_nets(block, found, state["report"], set(state["first_round"]))
        if names is None:
            result["message"] = message
        else:
            result["next"] = sorted(names)
            print(f"eco_hold: round {state['round']}: the nets in violations and those beside them, "
                  f"{len(names)} in all, and their pins are routed again", flush=True)
    finish()


if __name__ == "__main__":
    round_main()
