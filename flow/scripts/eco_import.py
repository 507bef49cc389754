# Functional patch of a routed database from a resynthesized netlist, run under openroad -python.
#
# Only the inputs of registers, clock gates and macros in the units that the RTL patch changes (ECO_SCOPE, instance
# name prefixes) are compared: synthesis maps unchanged units to other but equal gates when any unit changes, and
# sign-off's equivalence check proves the whole block against the new netlist.
#
# Registers, clock gates, macros and ports are matched by name. Every other net of the new netlist is matched
# structurally against the database: a gate matches when a database gate of the same function (any drive or
# threshold voltage) has the same matched inputs, where buffers and inverter pairs that repair and hold fixing
# added are looked through. Each register, clock-gate, macro or port input whose new driver matches its present
# one is left alone. Any other is connected to a copy of the new netlist's unmatched gates, and the gates that no
# longer drive anything are removed. New registers become scan flops on the clock leaf and scan chain of the
# register of the same clock with the longest common name.
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

import odb

def plain(name):
    return name.replace("\\", "")


def db_name(name):
    """The database's name of a netlist's escaped identifier, as OpenROAD's Verilog reader writes it: brackets
    inside the name are escaped, so that they are not read as a bus index. A new register named otherwise
    is not found by its parasitics (STA-1648 and STA-1650 on reading the ECO's SPEF)."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def function_of(master_name):
    match = re.match(r"^([A-Z]+\d*?)(x\d\w*|xp\d+\w*)?_ASAP7_75t_\w+$", master_name)
    if not match:
        return master_name
    return match.group(1)


def is_buffer(function):
    return function == "BUF" or re.match(r"^HB\d$", function) is not None


SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NOR2", "NOR3",
             "NOR4", "XOR2", "XNOR2", "MAJ"}


def is_anchor_master(master):
    name = master.getName()
    return master.isBlock() or re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", name) is not None


LIBERTY_FUNCTIONS = {}


def load_functions(platform):
    """The function of every output pin of the kit's slow-corner cells, from their Liberty views."""
    for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_*VT_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = part[:part.index(")")].strip().strip('"')
            pins = re.findall(r"\bpin\s*\((\w+)\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", part, re.S)
            inputs = [pin for pin, body in pins if re.search(r"direction\s*:\s*input", body)]
            outputs = {pin: re.search(r'\bfunction\s*:\s*"([^"]+)"', body).group(1)
                       for pin, body in pins if re.search(r"direction\s*:\s*output", body) and
                       re.search(r'\bfunction\s*:\s*"([^"]+)"', body)}
            LIBERTY_FUNCTIONS[name] = (inputs, outputs)
    if not LIBERTY_FUNCTIONS:
        sys.exit(f"eco_import: no Liberty view under {platform}")


def cell_inputs(cell_type):
    if cell_type not in LIBERTY_FUNCTIONS:
        sys.exit(f"eco_import: no Liberty function for {cell_type}")
    return LIBERTY_FUNCTIONS[cell_type][0]


def smt_function(cell_type, arguments):
    """The cell's output function as an SMT-LIB term over the given pin terms."""
    outputs = LIBERTY_FUNCTIONS[cell_type][1]
    if len(outputs) != 1:
        sys.exit(f"eco_import: {cell_type} has {len(outputs)} output functions")
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()^]", list(outputs.values())[0])
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                sys.exit(f"eco_import: unbalanced function of {cell_type}")
            return term
        if token not in arguments:
            sys.exit(f"eco_import: pin {token} of {cell_type} has no connection")
        return arguments[token]

    def exclusive():
        term = primary()
        while peek() == "^":
            take()
            term = f"(xor {term} {primary()})"
        return term

    def conjunction():
        terms = [exclusive()]
        while peek() == "*":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if peek() is not None:
        sys.exit(f"eco_import: unread function of {cell_type}")
    return term


def patch(db, block, module, report_dir, scope):
    """Applies the new netlist to the block and returns the changed nets and the added cells."""
    load_functions(os.environ["PLATFORM_DIR"])
    os.makedirs(report_dir, exist_ok=True)
    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master


    def master_named(name):
        if name not in masters:
            sys.exit(f"eco_import: no master {name} in the database")
        return masters[name]


    def output_mterms(master):
        return [re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms()
                if mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")]


    # database side: every net gets the value that it carries, where gates of one function on the same values
    # carry one value (clones and resized copies), and buffers and inverter pairs pass their input's value on
    sys.setrecursionlimit(100000)
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    db_canonical = {}
    classes = {}
    class_net = {}


    def db_driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None


    def gate_key(function, inputs):
        if function in SYMMETRIC:
            return (function, tuple(sorted(value for _, value in inputs)))
        return (function, tuple(sorted(inputs)))


    def canonical(net):
        key = net.getId()
        if key in db_canonical:
            return db_canonical[key]
        db_canonical[key] = ("net", key)
        result = ("net", key)
        driver = db_driver(net)
        if driver is not None and not is_anchor_master(driver.getInst().getMaster()):
            inst = driver.getInst()
            function = function_of(inst.getMaster().getName())
            source = inst.findITerm("A").getNet() if inst.findITerm("A") is not None else None
            if function == "TIELO":
                result = ("const", 0)
            elif function == "TIEHI":
                result = ("const", 1)
            elif is_buffer(function) and source is not None:
                result = canonical(source)
            else:
                before = db_driver(source) if function == "INV" and source is not None else None
                if before is not None and function_of(before.getInst().getMaster().getName()) == "INV" and \
                        before.getInst().findITerm("A").getNet() is not None:
                    result = canonical(before.getInst().findITerm("A").getNet())
                else:
                    inputs = []
                    for iterm in inst.getITerms():
                        if iterm.isInputSignal():
                            if iterm.getNet() is None:
                                inputs = None
                                break
                            inputs.append((iterm.getMTerm().getName(), canonical(iterm.getNet())))
                    if inputs is not None:
                        result = classes.setdefault(gate_key(function, inputs), ("gate", len(classes)))
        db_canonical[key] = result
        if result[0] != "const":
            class_net.setdefault(result, net)
        return result


    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            canonical(net)

    # new netlist side
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        master = master_named(cell["type"])
        outputs = set(output_mterms(master))
        for pin, bits in cell["connections"].items():
            if pin in outputs:
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, pin, index)
    port_bits = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if port["direction"] == "input" and isinstance(bit, int):
                drivers[bit] = ("port", name, index)
            port_bits[(name, index)] = bit


    def pin_name(pin, index, width):
        return pin if width == 1 else f"{pin}[{index}]"


    def port_net(name, index, width):
        bterm = block.findBTerm(pin_name(name, index, width))
        if bterm is None:
            sys.exit(f"eco_import: port {pin_name(name, index, width)} is not in the database")
        return bterm.getNet()


    def db_iterm(cell_name, pin, index, width):
        inst = insts.get(plain(cell_name))
        if inst is None:
            return None
        return inst.findITerm(pin_name(pin, index, width))


    def inverter_input(bit):
        """The input of the inverter that drives this bit, if an inverter drives it."""
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            return None
        cell = cells[driver[0]]
        if function_of(cell["type"]) != "INV":
            return None
        return cell["connections"]["A"][0]


    matched = {}


    def match(bit):
        """The canonical database signal of a bit of the new netlist, or None where it has no equal yet."""
        if bit in ("0", "1"):
            return ("const", int(bit))
        if bit in matched:
            return matched[bit]
        matched[bit] = None
        driver = drivers.get(bit)
        result = None
        if driver is None:
            sys.exit(f"eco_import: bit {bit} of the new netlist has no driver")
        elif driver[0] == "port":
            width = len(module["ports"][driver[1]]["bits"])
            result = canonical(port_net(driver[1], driver[2], width))
        else:
            cell = cells[driver[0]]
            master = master_named(cell["type"])
            function = function_of(cell["type"])
            if is_anchor_master(master):
                width = len(cell["connections"][driver[1]])
                iterm = db_iterm(driver[0], driver[1], driver[2], width)
                if iterm is not None and iterm.getNet() is not None:
                    result = canonical(iterm.getNet())
            elif function == "TIELO":
                result = ("const", 0)
            elif function == "TIEHI":
                result = ("const", 1)
            elif is_buffer(function):
                result = match(cell["connections"]["A"][0])
            elif function == "INV" and inverter_input(cell["connections"]["A"][0]) is not None:
                result = match(inverter_input(cell["connections"]["A"][0]))
            else:
                inputs = []
                for pin, bits in cell["connections"].items():
                    if pin == driver[1]:
                        continue
                    value = match(bits[0])
                    if value is None:
                        inputs = None
                        break
                    inputs.append((pin, value))
                if inputs is not None:
                    result = classes.get(gate_key(function, inputs))
        matched[bit] = result
        return result


    # database nets for the canonical signals that a copied gate connects to
    def net_of(value):
        return class_net[value]


    created_insts = []
    created_nets = []
    built = {}
    counter = [0]


    def new_name(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"


    def make_net():
        net = odb.dbNet_create(block, new_name("net"))
        created_nets.append(net)
        return net


    def make_inst(master_name, label):
        inst = odb.dbInst_create(block, master_named(master_name), new_name(label))
        created_insts.append(inst)
        return inst


    def tie_net(value):
        inst = make_inst("TIELOx1_ASAP7_75t_R" if value == 0 else "TIEHIx1_ASAP7_75t_R", "tie")
        net = make_net()
        inst.findITerm("L" if value == 0 else "H").connect(net)
        return net


    new_registers = {}


    def build(bit):
        """A database net that carries this bit of the new netlist, copying the gates that have no equal."""
        value = match(bit)
        if value is not None and value[0] in ("net", "gate"):
            return net_of(value)
        if value is not None and value[0] == "const":
            return tie_net(value[1])
        if bit in built:
            return built[bit]
        driver = drivers[bit]
        cell = cells[driver[0]]
        master = master_named(cell["type"])
        function = function_of(cell["type"])
        if is_anchor_master(master):
            net = new_register(driver[0]).findITerm(driver[1]).getNet()
            built[bit] = net
            return net
        if is_buffer(function):
            net = build(cell["connections"]["A"][0])
            built[bit] = net
            return net
        inst = make_inst(cell["type"], "cell")
        net = make_net()
        built[bit] = net
        inst.findITerm(driver[1]).connect(net)
        for pin, bits in cell["connections"].items():
            if pin != driver[1]:
                inst.findITerm(pin).connect(build(bits[0]))
        return net


    # scan twin of a plain flop, as in the flow's scan swap
    def scan_master(name):
        match_flop = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if not match_flop:
            sys.exit(f"eco_import: new register of type {name} has no scan twin")
        return f"SDFHx{match_flop.group(1)}_ASAP7_75t_{match_flop.group(2)}"


    clock_of = {}
    for name, cell in cells.items():
        if re.match(r"^DFF", cell["type"]):
            clock_of[name] = cell["connections"]["CLK"][0]


    def neighbour_of(name):
        """The existing register on the same clock whose name shares the longest start with the new one."""
        best = None
        best_length = -1
        for other, clock in clock_of.items():
            if other == name or clock != clock_of[name] or plain(other) not in insts:
                continue
            inst = insts[plain(other)]
            if not inst.getMaster().getName().startswith("SDFH"):
                continue
            length = len(os.path.commonprefix([plain(other), plain(name)]))
            if length > best_length:
                best, best_length = inst, length
        if best is None:
            sys.exit(f"eco_import: no scan register on the clock of {name}")
        return best


    def scan_successor(net, seen=None):
        """The scan input or scan output port that the chain reaches from this net, through buffers."""
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    return ("iterm", iterm)
                if is_buffer(function_of(inst.getMaster().getName())):
                    out = [other for other in inst.getITerms() if other.isOutputSignal()][0].getNet()
                    found = scan_successor(out)
                    if found is not None:
                        return found
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return ("bterm", bterm, net)
        return None


    stitched = []
    stitch_nets = []


    def new_register(name):
        if name in new_registers:
            return new_registers[name]
        cell = cells[name]
        neighbour = neighbour_of(name)
        inst = odb.dbInst_create(block, master_named(scan_master(cell["type"])), db_name(name))
        created_insts.append(inst)
        new_registers[name] = inst
        output = make_net()
        inst.findITerm("QN").connect(output)
        inst.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
        inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())

        # into the chain right after the neighbour, keeping the link's hold buffers ahead of the new flop
        successor = scan_successor(neighbour.findITerm("QN").getNet())
        if successor is None:
            sys.exit(f"eco_import: the scan chain after {neighbour.getName()} is not found")
        if successor[0] == "iterm":
            link = successor[1].getNet()
            successor[1].disconnect()
            successor[1].connect(output)
        else:
            link = successor[2]
            sys.exit(f"eco_import: {neighbour.getName()} ends a chain at {successor[1].getName()}; choose another")
        inst.findITerm("SI").connect(link)
        stitch_nets.append(link.getName())
        stitched.append((inst.getName(), neighbour.getName(), successor[1].getInst().getName()))
        return inst


    # endpoints: every input of a register, clock gate or macro, and every output port
    changed = []
    unchanged = 0
    outside = 0
    differing_outside = 0
    for name, cell in cells.items():
        master = master_named(cell["type"])
        if not is_anchor_master(master):
            continue
        in_scope = any(plain(name).startswith(prefix) for prefix in scope)
        outputs = set(output_mterms(master))
        for pin, bits in cell["connections"].items():
            if pin in outputs or pin in ("CLK", "clk"):
                continue
            for index, bit in enumerate(bits):
                iterm = db_iterm(name, pin, index, len(bits))
                if iterm is None:
                    continue
                old = canonical(iterm.getNet()) if iterm.getNet() is not None else None
                new = match(bit)
                if not in_scope:
                    outside += 1
                    differing_outside += int(new is None or new != old)
                    continue
                if new is not None and new == old:
                    unchanged += 1
                    continue
                changed.append((iterm, bit))
    for name, port in module["ports"].items():
        # the RTL ties scan_out low, and the chains drive it in the database
        if port["direction"] != "output" or name == "scan_out":
            continue
        for index, bit in enumerate(port["bits"]):
            net = port_net(name, index, len(port["bits"]))
            if match(bit) != canonical(net):
                sys.exit(f"eco_import: output {name}[{index}] changes, which the ECO does not allow")

    # equivalence of each changed input's old and new cone, proved by z3 over the registers, macros and ports
    # that feed them: an input whose cone synthesis only restructured keeps its routed gates
    class_keys = {value: key for key, value in classes.items()}
    example_cell = {}
    for name, cell in cells.items():
        example_cell.setdefault(function_of(cell["type"]), cell["type"])
    for inst in block.getInsts():
        example_cell.setdefault(function_of(inst.getMaster().getName()), inst.getMaster().getName())
    definitions = []
    defined = set()
    variables = set()

    def value_symbol(value):
        if value[0] == "const":
            return "true" if value[1] else "false"
        if value[0] == "net":
            variables.add(f"v{value[1]}")
            return f"v{value[1]}"
        symbol = f"g{value[1]}"
        if symbol not in defined:
            defined.add(symbol)
            function, inputs = class_keys[value]
            cell_type = example_cell[function]
            pins = cell_inputs(cell_type)
            if function in SYMMETRIC:
                assignment = dict(zip(sorted(pins), inputs))
            else:
                assignment = dict(inputs)
            arguments = {pin: value_symbol(argument) for pin, argument in assignment.items()}
            definitions.append(f"(define-fun {symbol} () Bool {smt_function(cell_type, arguments)})")
        return symbol

    def bit_symbol(bit):
        value = match(bit)
        if value is not None:
            return value_symbol(value)
        symbol = f"b{bit}"
        if symbol in defined:
            return symbol
        defined.add(symbol)
        driver = drivers[bit]
        cell = cells[driver[0]]
        if is_anchor_master(master_named(cell["type"])):
            variables.add(f"new{bit}")
            definitions.append(f"(define-fun {symbol} () Bool new{bit})")
            return symbol
        function = function_of(cell["type"])
        if is_buffer(function):
            inner = bit_symbol(cell["connections"]["A"][0])
            definitions.append(f"(define-fun {symbol} () Bool {inner})")
            return symbol
        arguments = {pin: bit_symbol(bits[0]) for pin, bits in cell["connections"].items() if pin != driver[1]}
        definitions.append(f"(define-fun {symbol} () Bool {smt_function(cell['type'], arguments)})")
        return symbol

    checks = []
    for iterm, bit in changed:
        old = canonical(iterm.getNet()) if iterm.getNet() is not None else None
        if old is None:
            checks.append(None)
            continue
        checks.append(f"(push 1)(assert (not (= {value_symbol(old)} {bit_symbol(bit)})))(check-sat)(pop 1)")
    proved = set()
    answers = []
    if any(check is not None for check in checks):
        script = os.path.join(report_dir, "eco_equivalence.smt2")
        with open(script, "w") as handle:
            handle.write("(set-option :timeout 60000)\n")
            for name in sorted(variables):
                handle.write(f"(declare-const {name} Bool)\n")
            handle.write("\n".join(definitions) + "\n")
            for check in checks:
                if check is not None:
                    handle.write(check + "\n")
        result = subprocess.run(["z3", "-smt2", script], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != sum(check is not None for check in checks):
            sys.exit(f"eco_import: z3 gave {len(answers)} answers for {len(checks)} checks: {result.stderr[:400]}")
        position = 0
        for index, check in enumerate(checks):
            if check is None:
                continue
            if answers[position] == "unsat":
                proved.add(index)
            elif answers[position] not in ("sat", "unknown"):
                sys.exit(f"eco_import: z3 answered {answers[position]}")
            position += 1
    unknown = answers.count("unknown")
    print(f"eco_import: {len(proved)} of {len(changed)} changed inputs proved equal to their routed cones "
          f"({unknown} undecided, kept as changed)")
    unchanged += len(proved)
    changed = [pair for index, pair in enumerate(changed) if index not in proved]

    def explain(bit, depth=0):
        """The first gates of a changed cone that have no equal in the database."""
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port" or depth > 12:
            return
        cell = cells[driver[0]]
        if is_anchor_master(master_named(cell["type"])):
            return
        inputs = [(pin, match(bits[0])) for pin, bits in cell["connections"].items() if pin != driver[1]]
        if all(value is not None for _, value in inputs):
            print(f"eco_import:   no equal for {driver[0]} {cell['type']} inputs {inputs}")
            return
        for pin, bits in cell["connections"].items():
            if pin != driver[1] and match(bits[0]) is None:
                explain(bits[0], depth + 1)


    for iterm, bit in changed[:40]:
        print(f"eco_import: changed {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        if os.environ.get("ECO_EXPLAIN"):
            explain(bit)

    # new registers that only a changed cone reaches are created inside build; the others are driven here
    for name, cell in cells.items():
        if re.match(r"^DFF", cell["type"]) and plain(name) not in insts:
            inst = new_register(name)

    touched_names = set()
    released = []
    for iterm, bit in changed:
        net = build(bit)
        old_net = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        if old_net is not None:
            released.append(old_net)
            touched_names.add(old_net.getName())
    for name, inst in new_registers.items():
        cell = cells[name]
        if inst.findITerm("D").getNet() is None:
            inst.findITerm("D").connect(build(cell["connections"]["D"][0]))

    # dead gates: nets that lost their last load, back through their drivers
    removed = []
    pending = list(released)
    while pending:
        net = pending.pop()
        if net.getBTerms():
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        driver = db_driver(net)
        if driver is None:
            continue
        inst = driver.getInst()
        if is_anchor_master(inst.getMaster()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        touched_names.update(net.getName() for net in inputs)
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        if not net.getITerms():
            odb.dbNet_destroy(net)
        pending.extend(inputs)

    # start places: each new cell at the mean of the pins that it connects to, in rounds, so that a tree settles
    # between its macro's pins and its registers
    def pin_centre(iterm):
        inst = iterm.getInst()
        if inst.getId() in created_ids or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            return None
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


    created_ids = {inst.getId() for inst in created_insts}
    located = {}
    for _ in range(24):
        for inst in created_insts:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    if other.getInst().getId() == inst.getId():
                        continue
                    if other.getInst().getId() in located:
                        points.append(located[other.getInst().getId()])
                    else:
                        point = pin_centre(other)
                        if point is not None:
                            points.append(point)
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            if points:
                located[inst.getId()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    for inst in created_insts:
        if inst.getId() not in located:
            sys.exit(f"eco_import: no place found for {inst.getName()}")
        inst.setLocation(*located[inst.getId()])
        inst.setPlacementStatus("PLACED")

    os.makedirs(report_dir, exist_ok=True)
    with open(os.path.join(report_dir, "eco_cells.txt"), "w") as handle:
        for inst in created_insts:
            handle.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
        for name, master in removed:
            handle.write(f"removed {name} {master}\n")
        for name, neighbour, successor in stitched:
            handle.write(f"stitched {name} after {neighbour} before {successor}\n")
    functions = collections.Counter(function_of(inst.getMaster().getName()) for inst in created_insts)
    print(f"eco_import: {unchanged} register, clock-gate and macro inputs of the patched units unchanged, "
          f"{len(changed)} changed")
    print(f"eco_import: {outside} inputs outside the patched units kept, {differing_outside} of them synthesized "
          f"to other gates")
    print(f"eco_import: {len(created_insts)} cells added ({len(new_registers)} registers), {len(removed)} removed, "
          f"{len(created_nets)} nets added")
    print("eco_import: added by function " + ", ".join(f"{name} {count}" for name, count in sorted(functions.items())))
    touched_names.update(stitch_nets)
    for inst in created_insts:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                touched_names.add(iterm.getNet().getName())
    touched = [block.findNet(name) for name in sorted(touched_names)]
    touched = [net for net in touched if net is not None]
    with open(os.path.join(report_dir, "eco_nets.txt"), "w") as handle:
        for net in touched:
            handle.write(net.getName() + "\n")
    print(f"eco_import: {len(touched)} nets to route again")
    return touched, created_insts


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_START_DB"])
    block = db.getChip().getBlock()
    module = json.load(open(os.environ["ECO_NETLIST_JSON"]))["modules"]["safflower_its"]
    patch(db, block, module, os.environ["ECO_REPORT_DIR"], os.environ["ECO_SCOPE"].split())
    odb.write_db(db, os.environ["ECO_OUT_DB"])
    print(f"eco_import: wrote {os.environ['ECO_OUT_DB']}")


if __name__ == "__main__":
    main()
