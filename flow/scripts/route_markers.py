import csv
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402
import odb  # noqa: E402

CLASSES = ("metal spacing", "corner spacing", "end-of-line", "short", "other")
KINDS = ("clock", "signal", "supply", "obstruction", "pin")
FIELDS = ["class", "type", "layer", "x1", "y1", "x2", "y2", "sides", "sources", "track_um"]

TYPE_LINE = re.compile(r"violation type: (\S.*)$")
SOURCES_LINE = re.compile(r"\tsrcs:(.*)$")
COMMENT_LINE = re.compile(r"\tcomment: .*$")
PLACE_LINE = re.compile(r"\tbbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - \((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer (\S+)$")
SOURCE = re.compile(r"(net|inst|iterm|bterm):(\S+)$")


def fail(message):
    sys.exit(f"route_markers: {message}")


def say(message):
    print(f"route_markers: {message}", flush=True)


def marker_class(kind):
    if kind == "Metal Spacing":
        return "metal spacing"
    if kind == "Short":
        return "short"
    if re.search(r"corner", kind, re.IGNORECASE):
        return "corner spacing"
    if re.search(r"eol|end ?of ?line", kind, re.IGNORECASE):
        return "end-of-line"
    return "other"


def read_report(path):
    """Markers of a checker report as (type, sources, place, box in microns, layer). Every line must be read:
    an unknown line or source fails the run."""
    if not os.path.exists(path):
        fail(f"no report {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    markers = []
    index = 0
    while index < len(lines):
        match = TYPE_LINE.match(lines[index])
        if match is None:
            fail(f"{path}:{index + 1}: line not read: {lines[index]!r}")
        kind = match.group(1).strip()
        match = SOURCES_LINE.match(lines[index + 1]) if index + 1 < len(lines) else None
        if match is None:
            fail(f"{path}:{index + 2}: no srcs line after the violation type")
        sources = []
        for token in match.group(1).split():
            if token == "obstruction:":
                sources.append(token)
            elif SOURCE.match(token):
                sources.append(token)
            else:
                fail(f"{path}:{index + 2}: source {token!r} not read")
        index += 2
        while index < len(lines) and COMMENT_LINE.match(lines[index]):
            index += 1
        match = PLACE_LINE.match(lines[index]) if index < len(lines) else None
        if match is None:
            fail(f"{path}:{index + 1}: no bbox line for the {kind} marker")
        box = tuple(float(value) for value in match.groups()[:4])
        place = lines[index].strip()
        markers.append((kind, sorted(set(sources)), place, box, match.group(5)))
        index += 1
    return markers


def tcl(design, command):
    design.evalTclString("set ::markers_failed [catch {" + command + "} ::markers_message]")
    if design.evalTclString("set ::markers_failed") != "0":
        fail(f"{command}: {design.evalTclString('set ::markers_message')}")


def run_checker(design, block, area, strips, reports):
    """Both passes of the checker over the area in vertical strips, the second with the gcell grid moved by
    half a checker tile. Returns the report counts as the database's marker category gives them."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    grid = block.getGCellGrid()
    if grid is None:
        fail("the database has no gcell grid")
    xs, ys = grid.getGridX(), grid.getGridY()
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    x_low, y_low, x_high, y_high = area
    width = (x_high - x_low + strips - 1) // strips
    counts = {}
    for number in range(2):
        if number:
            # the checker's tiles are seven gcells on a side
            shift_x, shift_y = 7 * step_x // 2, 7 * step_y // 2
            grid.resetGrid()
            grid.addGridPatternX(die.xMin() + shift_x, (die.dx() - shift_x) // step_x, step_x)
            grid.addGridPatternY(die.yMin() + shift_y, (die.dy() - shift_y) // step_y, step_y)
        for strip in range(strips):
            x1 = max(x_low, x_low + strip * width - scale)
            x2 = min(x_high, x_low + (strip + 1) * width + scale)
            name = f"pass{number}.strip{strip}.rpt"
            path = os.path.join(reports, name)
            if os.path.exists(path):
                os.remove(path)
            # a category left by the route or by the strip before is removed, so that a strip the checker
            # skipped cannot pass for a clean one
            old = block.findMarkerCategory("DRC")
            if old is not None:
                odb.dbMarkerCategory.destroy(old)
            tcl(design, f"drt::check_drc -box {{{x1} {y_low} {x2} {y_high}}} -output_file {path}")
            category = block.findMarkerCategory("DRC")
            if category is None:
                fail(f"{name}: the checker left no marker category")
            count = category.getMarkerCount()
            if count >= category.getMaxMarkers():
                fail(f"{name}: {count} markers, the category's limit; use more strips")
            counts[name] = count
            say(f"pass {number + 1}, strip {strip + 1} of {strips}: {count} markers")
    return counts


def read_passes(reports, counts):
    """Markers of each pass, every strip's report read and held to the count that the checker gave."""
    passes = ({}, {})
    for name, count in sorted(counts.items()):
        markers = read_report(os.path.join(reports, name))
        if len(markers) != count:
            fail(f"{name}: {len(markers)} markers read, the checker counted {count}")
        found = passes[int(name[4])]
        for kind, sources, place, box, layer in markers:
            found[(kind, tuple(sources), place)] = (kind, sources, place, box)
    return [list(found.values()) for found in passes]


def net_kind(net):
    if net.getSigType() in ("POWER", "GROUND"):
        return "supply"
    if eco_hold.is_clock(net) or net.getNonDefaultRule() is not None:
        return "clock"
    return "signal"


def source_kind(block, token):
    if token == "obstruction:":
        return "obstruction"
    kind, name = token.split(":", 1)
    if kind == "net":
        net = block.findNet(name)
        if net is None:
            fail(f"a marker names net {name}, which is not in the block")
        return net_kind(net)
    if kind == "inst":
        return "obstruction"
    return "pin"


def sides(kinds):
    return " / ".join(sorted(kinds, key=KINDS.index)) if kinds else "none"


def track(tech, layer_name):
    layer = tech.findLayer(layer_name)
    if layer is None:
        fail(f"a marker is on layer {layer_name}, which the technology lacks")
    pitch = layer.getPitch() / tech.getDbUnitsPerMicron() if layer.getType() == "ROUTING" else 0.0
    return max(0.05, pitch)


def table(rows, header):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(" --- " for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines) + "\n"


def count_table(records, row_key, column_key, row_order=None):
    rows = row_order or sorted({row_key(record) for record in records})
    columns = sorted({column_key(record) for record in records})
    counts = {}
    for record in records:
        key = (row_key(record), column_key(record))
        counts[key] = counts.get(key, 0) + 1
    body = [[row] + [counts.get((row, column), 0) for column in columns]
            + [sum(counts.get((row, column), 0) for column in columns)] for row in rows]
    body.append(["total"] + [sum(counts.get((row, column), 0) for row in rows) for column in columns]
                + [len(records)])
    return body, columns


def clock_rules(block, clocks, out):
    """The non-default rules grouped by their widths and spacings. The group that the most clock nets carry is
    the clock rule: returns its spacing by layer, its rule names and the lines that describe every group. Every
    net with a rule goes to clock_rules.csv."""
    tech = block.getDb().getTech()
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    groups = {}
    for rule in block.getNonDefaultRules():
        signature = tuple((layer.getName(), rule.getLayerRule(layer).getWidth(), rule.getLayerRule(layer).getSpacing())
                          for layer in layers if rule.getLayerRule(layer) is not None)
        groups.setdefault(signature, set()).add(rule.getName())
    carried = {}
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            carried.setdefault(net.getNonDefaultRule().getName(), []).append(net)
    if not carried:
        return None, set(), ["The database has no net with a non-default rule."]

    def clock_count(signature):
        return sum(1 for name in groups[signature] for net in carried.get(name, ()) if net.getName() in clocks)

    def number(name):
        digits = re.findall(r"\d+", name)
        return (int(digits[-1]) if digits else -1, name)

    lines = []
    for signature in sorted(groups, key=clock_count, reverse=True):
        names = sorted(groups[signature], key=number)
        nets = [net for name in names for net in carried.get(name, ())]
        leaf = sum(1 for net in nets if drives_clock_pins(net))
        if len(names) == 1:
            lines.append(f"Rule {names[0]} is carried by {len(nets)} nets, {leaf} of them leaf nets that drive "
                         f"clock pins.")
        else:
            lines.append(f"The {len(names)} rules {names[0]} to {names[-1]} have the same widths and spacings and "
                         f"are carried by {len(nets)} nets, {leaf} of them leaf nets that drive clock pins.")
    chosen = max(groups, key=clock_count)
    leaves = [net for net in clocks.values() if drives_clock_pins(net)]
    plain = [net for net in leaves if net.getNonDefaultRule() is None]
    lines.append(f"Of the {len(leaves)} leaf clock nets, {len(plain)} carry no rule.")
    ruled = sorted(net.getName() for name in groups[chosen] for net in carried.get(name, ()))
    if plain:
        lines.append(f"The {len(ruled)} nets with the clock rule are listed in clock_rules.csv, among them "
                     f"{' '.join(ruled[:8])}.")
    with open(os.path.join(out, "clock_rules.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "rule", "leaf", "pins"])
        for name in sorted(carried):
            for net in sorted(carried[name], key=lambda net: net.getName()):
                writer.writerow([net.getName(), name, "yes" if drives_clock_pins(net) else "no", net.getITermCount()])
    return {layer: spacing for layer, _, spacing in chosen}, groups[chosen], lines


def drives_clock_pins(net):
    return any(iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "clk")
               for iterm in net.getITerms() if iterm.isInputSignal())


def meets(box, area):
    return box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]


def wire_boxes(wire):
    """(layer name, box) of each wire rectangle and of each via's metal on a routing layer."""
    rects, vias = eco_hold.wire_shapes(wire)
    boxes = [(layer.getName(), (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in rects]
    for via, x, y in vias:
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def transformed(inst, box):
    transform = inst.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs, ys = [corner.x() for corner in corners], [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def neighbours(block, nets, kinds, wires, wanted):
    """Every shape that can stand beside a clock wire, as (layer name, box, owning net or None, kind, nets of its
    instance): the wires of all nets, special wiring, and the pins and obstructions of the instances near a clock
    wire."""
    for net in nets:
        for layer, box in wires[net.getName()]:
            yield layer, box, net.getName(), kinds[net.getName()], ()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else net_kind(net)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                                    y + box.yMax()), net.getName(), kind, ()
                else:
                    yield sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), \
                        net.getName(), kind, ()
    shape = odb.dbShape()
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if not wanted((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else None
            kind = "supply" if net is not None and net.getSigType() in ("POWER", "GROUND") else "pin"
            shapes = odb.dbITermShapeItr()
            shapes.begin(iterm)
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    yield layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), owner, kind, ()
        joined = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                yield layer.getName(), transformed(inst, box), None, "obstruction", joined
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    yield layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner, "pin", ()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None, "obstruction", ()


def clock_spacing(block, rule_spacing, rule_names, area, out):
    """Clock wires nearer a shape of another net, a pin or an obstruction than the rule's spacing on their layer,
    measured on the database's own geometry. Returns the table rows and the number of clock nets measured."""
    tech = block.getDb().getTech()
    scale = block.getDbUnitsPerMicron()
    spacing = {name: (value, tech.findLayer(name).getSpacing()) for name, value in rule_spacing.items()}
    if not spacing:
        fail("the clock rule sets no spacing on any routing layer")
    cell = scale
    reach = max(value for value, _ in spacing.values())

    kinds, wires, routed = {}, {}, []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        try:
            wires[net.getName()] = wire_boxes(net.getWire())
        except ValueError as error:
            fail(str(error))
        kinds[net.getName()] = net_kind(net)
        routed.append(net)

    shapes = []
    index = {}
    ruled = set()
    for net in routed:
        name = net.getName()
        if kinds[name] != "clock":
            continue
        if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() in rule_names:
            ruled.add(name)
        for layer, box in wires[name]:
            if layer not in spacing or not meets(box, area):
                continue
            number = len(shapes)
            shapes.append((name, layer, box))
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    index.setdefault((layer, gx, gy), []).append(number)
    cells = {(gx, gy) for _, gx, gy in index}
    say(f"{len(shapes)} clock wire shapes of {len({name for name, _, _ in shapes})} nets measured")

    def wanted(box):
        for gx in range((box[0] - reach) // cell, (box[2] + reach) // cell + 1):
            for gy in range((box[1] - reach) // cell, (box[3] + reach) // cell + 1):
                if (gx, gy) in cells:
                    return True
        return False

    near = {}
    pairs = []
    for layer, box, owner, kind, joined in neighbours(block, routed, kinds, wires, wanted):
        if layer not in spacing:
            continue
        limit = spacing[layer][0]
        seen = set()
        for gx in range((box[0] - limit) // cell, (box[2] + limit) // cell + 1):
            for gy in range((box[1] - limit) // cell, (box[3] + limit) // cell + 1):
                for number in index.get((layer, gx, gy), ()):
                    if number in seen:
                        continue
                    seen.add(number)
                    name, _, wire = shapes[number]
                    if owner == name:
                        continue
                    dx = max(0, wire[0] - box[2], box[0] - wire[2])
                    dy = max(0, wire[1] - box[3], box[1] - wire[3])
                    distance = math.hypot(dx, dy)
                    # a macro's obstruction covers its own pins, where its clock wire lands
                    if distance >= limit or (distance == 0 and name in joined):
                        continue
                    found = near.setdefault(number, {})
                    found[kind] = min(found.get(kind, distance), distance)
                    pairs.append((name, layer, wire, kind, owner or "", distance))

    with open(os.path.join(out, "clock_spacing.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock_net", "rule", "layer", "x1", "y1", "x2", "y2", "neighbour", "neighbour_net",
                         "distance_nm"])
        for name, layer, wire, kind, owner, distance in sorted(pairs):
            writer.writerow([name, "yes" if name in ruled else "no", layer]
                            + [f"{value / scale:.4f}" for value in wire]
                            + [kind, owner, f"{distance * 1000 / scale:.1f}"])

    rows = []
    for layer in sorted(spacing, key=lambda name: tech.findLayer(name).getRoutingLevel()):
        numbers = [number for number in range(len(shapes)) if shapes[number][1] == layer]
        if not numbers:
            continue
        close = [number for number in numbers if number in near]
        nearest = min((min(near[number].values()) for number in close), default=None)
        rows.append([layer, f"{spacing[layer][0] * 1000 / scale:.0f}", f"{spacing[layer][1] * 1000 / scale:.0f}",
                     len(numbers), len(close), sum(1 for number in close if shapes[number][0] in ruled)]
                    + [sum(1 for number in close if kind in near[number]) for kind in KINDS]
                    + [sum(1 for number in close if min(near[number].values()) < spacing[layer][1]),
                       "" if nearest is None else f"{nearest * 1000 / scale:.0f}"])
    return rows, len({name for name, _, _ in shapes})


def open_block(database):
    from openroad import Design, Tech

    if not os.path.exists(database):
        fail(f"no database {database}")
    # the Tech object must outlive the design
    tech = Tech()
    design = Design(tech)
    tcl(design, f"read_db {database}")
    return tech, design, design.getBlock()


def checker_main():
    """Both passes of the checker, in a session of its own so that its memory is given back before the
    tables are made. Writes run.json with the area checked and the count of each strip's report."""
    database, out = os.environ["MARKERS_DB"], os.environ["MARKERS_OUT"]
    tech, design, block = open_block(database)
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    words = os.environ.get("MARKERS_BOX", "").split()
    if words:
        try:
            values = [int(round(float(word) * scale)) for word in words]
        except ValueError:
            values = []
        if len(values) != 4:
            fail(f"MARKERS_BOX {' '.join(words)} is not four numbers in microns")
        area = (max(die.xMin(), values[0]), max(die.yMin(), values[1]),
                min(die.xMax(), values[2]), min(die.yMax(), values[3]))
        if area[0] >= area[2] or area[1] >= area[3]:
            fail(f"MARKERS_BOX {' '.join(words)} does not meet the die")
    else:
        area = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    counts = run_checker(design, block, area, int(os.environ.get("MARKERS_STRIPS", "8")),
                         os.path.join(out, "reports"))
    with open(os.path.join(out, "run.json"), "w") as handle:
        json.dump({"database": os.path.abspath(database), "area": area, "counts": counts}, handle, indent=1)


def check_main():
    out = os.environ["MARKERS_OUT"]
    reports = os.path.join(out, "reports")
    run_file = os.path.join(out, "run.json")
    if os.environ.get("MARKERS_REUSE", "") == "1":
        if not os.path.exists(run_file):
            fail(f"no {run_file} to take the reports of an earlier run from")
        say(f"reports of the earlier run in {reports} are read again")
    else:
        if os.path.exists(run_file):
            os.remove(run_file)
        os.makedirs(reports, exist_ok=True)
        log = os.path.join(out, "checker.log")
        threads = os.environ.get("MARKERS_THREADS", "4")
        with open(log, "w") as handle:
            code = subprocess.run(["openroad", "-python", "-threads", threads, "-exit", os.path.abspath(__file__)],
                                  env=dict(os.environ, MARKERS_CHECKER="1"), stdout=handle,
                                  stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            for line in handle:
                if line.startswith("route_markers:"):
                    print(line.rstrip(), flush=True)
        if code != 0 or not os.path.exists(run_file):
            fail(f"the checker's session ended with exit code {code}, see {log}")
    with open(run_file) as handle:
        run = json.load(handle)
    database = run["database"]
    area = tuple(run["area"])
    tech, design, block = open_block(database)
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    area_um = tuple(value / scale for value in area)

    first, second = read_passes(reports, run["counts"])
    kept = eco_hold._markers_near(first, second, 0.01)
    records = []
    db_tech = block.getDb().getTech()
    for kind, sources, place, box in kept:
        if not meets(box, area_um):
            continue
        layer = place.split("on Layer")[-1].strip()
        records.append({"class": marker_class(kind), "type": kind, "layer": layer,
                        "x1": f"{box[0]:.4f}", "y1": f"{box[1]:.4f}", "x2": f"{box[2]:.4f}", "y2": f"{box[3]:.4f}",
                        "sides": sides([source_kind(block, token) for token in sources]),
                        "sources": " ".join(sources), "track_um": f"{track(db_tech, layer):.3f}"})
    records.sort(key=lambda record: (CLASSES.index(record["class"]), record["layer"], float(record["x1"]),
                                     float(record["y1"])))
    with open(os.path.join(out, "markers.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(records)

    # clock nets and their rule
    clocks = {net.getName(): net for net in block.getNets()
              if not net.isSpecial() and net_kind(net) == "clock"}
    rule_spacing, rule_names, rule_lines = clock_rules(block, clocks, out)

    name = os.path.basename(database)
    where = "the whole die" if area == (die.xMin(), die.yMin(), die.xMax(), die.yMax()) else \
        "the window ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*area_um)
    text = [f"# Router markers of {name}\n",
            f"The detailed router's checker ran twice over {where} of {database}, the second time with the gcell "
            f"grid moved by half a checker tile. A marker counts only when both passes report it with the same type, "
            f"sources and layer, within 0.01 um. The first pass found {len(first)} markers and the second "
            f"{len(second)}. Both found {len(kept)}, and {len(records)} of these lie inside the area.\n",
            "## Markers by class and sources\n",
            "A clock net is a net of the clock tree or a net with a non-default rule. Supply is VDD or VSS, "
            "an obstruction is a blockage or an instance's obstruction, and a pin is a pin without a net.\n"]
    body, columns = count_table(records, lambda record: record["class"], lambda record: record["sides"], CLASSES)
    text.append(table(body, ["class"] + columns + ["total"]))
    others = sorted({record["type"] for record in records if record["class"] == "other"})
    text.append("Types counted as other: " + (", ".join(others) if others else "none") + ".\n")
    text.append("## Markers by layer\n")
    body, columns = count_table(records, lambda record: record["layer"], lambda record: record["class"])
    text.append(table(body, ["layer"] + columns + ["total"]))

    text.append("## Clock wires against the clock rule\n")
    text += [line + "\n" for line in rule_lines]
    on_clock = [record for record in records if "clock" in record["sides"].split(" / ")]
    text.append("Checker markers that name a clock net, by layer and by the other side (from the kept markers "
                "above):\n")
    if on_clock:
        def other_side(record):
            kinds = record["sides"].split(" / ")
            kinds.remove("clock")
            return sides(kinds) if kinds else "same net"
        body, columns = count_table(on_clock, lambda record: record["layer"], other_side)
        text.append(table(body, ["layer"] + columns + ["total"]))
    else:
        text.append("None.\n")
    if rule_spacing is None:
        with open(os.path.join(out, "summary.md"), "w") as handle:
            handle.write("\n".join(text))
        fail("the database has no non-default rule to hold the clock wires to")
    rows, measured = clock_spacing(block, rule_spacing, rule_names, area, out)
    text.append(f"Clock wire shapes (segments and via metal) of {measured} clock nets, measured on the "
                f"database's geometry against the clock rule's spacing. A shape counts once per kind "
                f"of neighbour nearer than that spacing, and the default column counts those nearer than the "
                f"layer's own spacing. Every such pair is in clock_spacing.csv.\n")
    header = ["layer", "rule nm", "default nm", "shapes", "nearer", "on ruled nets"] + list(KINDS) + \
        ["under default", "nearest nm"]
    text.append(table(rows, header) if rows else "No clock wire in the area.\n")
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write("\n".join(text))

    totals = ", ".join(f"{kind} {sum(1 for record in records if record['class'] == kind)}" for kind in CLASSES)
    say(f"{len(records)} markers kept of {len(first)} and {len(second)} ({totals})")
    say(f"other types: {', '.join(others) if others else 'none'}")
    for row in rows:
        say(f"{row[0]}: {row[4]} of {row[3]} clock shapes nearer than the rule's {row[1]} nm "
            f"({', '.join(f'{kind} {count}' for kind, count in zip(KINDS, row[6:11]) if count)})")
    say(f"wrote {out}/markers.csv, summary.md and clock_spacing.csv")


def read_markers(folder):
    path = os.path.join(folder, "markers.csv")
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != FIELDS:
            fail(f"{path}: header is not {FIELDS}")
        records = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(FIELDS) or row[0] not in CLASSES:
                fail(f"{path}:{number}: line not read: {row}")
            record = dict(zip(FIELDS, row))
            try:
                record["box"] = tuple(float(record[key]) for key in ("x1", "y1", "x2", "y2"))
                record["track"] = float(record["track_um"])
            except ValueError:
                fail(f"{path}:{number}: line not read: {row}")
            records.append(record)
    run_file = os.path.join(folder, "run.json")
    if not os.path.exists(run_file):
        fail(f"no {run_file}")
    with open(run_file) as handle:
        area = json.load(handle)["area"]
    return records, area


def compare_main():
    block_folder, eco_folder, out = (os.environ[name] for name in ("MARKERS_BLOCK", "MARKERS_ECO", "MARKERS_OUT"))
    before, before_area = read_markers(block_folder)
    after, after_area = read_markers(eco_folder)
    if before_area != after_area:
        fail(f"{block_folder} covers {before_area} and {eco_folder} {after_area}")
    index = {}
    for record in before:
        index.setdefault((record["class"], record["layer"]), []).append(record["box"])

    def matched(record, others):
        return any(all(abs(a - b) <= record["track"] for a, b in zip(record["box"], box)) for box in others)

    added = [record for record in after if not matched(record, index.get((record["class"], record["layer"]), ()))]
    index = {}
    for record in after:
        index.setdefault((record["class"], record["layer"]), []).append(record["box"])
    removed = [record for record in before if not matched(record, index.get((record["class"], record["layer"]), ()))]

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "added.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(added)
    text = [f"# Markers of {eco_folder} that {block_folder} lacks\n",
            f"A marker is added when the first folder has none of the same class and layer with every corner within "
            f"one routing track (the layer's pitch, at least 0.05 um). The second folder has {len(after)} markers "
            f"and the first {len(before)}. Of the second folder's markers {len(added)} are added, and "
            f"{len(removed)} of the first folder's are gone.\n"]
    body, columns = count_table(added, lambda record: record["class"], lambda record: record["sides"], CLASSES)
    text.append(table(body, ["class"] + columns + ["total"]))
    rows = [[record["class"], record["type"], record["layer"],
             "({x1}, {y1}) to ({x2}, {y2})".format(**record), record["sides"], record["sources"]] for record in added]
    text.append(table(rows, ["class", "type", "layer", "place (um)", "sides", "sources"]) if rows else
                "No marker is added.\n")
    with open(os.path.join(out, "added.md"), "w") as handle:
        handle.write("\n".join(text))
    say(f"{len(added)} markers added and {len(removed)} gone, of {len(after)} against {len(before)}")
    for row in rows:
        say(f"added: {row[1]} on {row[2]} at {row[3]}, {row[5]}")
    say(f"wrote {out}/added.md and added.csv")


if __name__ == "__main__":
    if os.environ.get("MARKERS_CHECKER"):
        checker_main()
    elif os.environ.get("MARKERS_BLOCK"):
        compare_main()
    else:
        check_main()
