# Reroute stage of the parity ECO, run under openroad -python on the repaired database (flow/scripts/eco_repair.py):
# a hold repair with the parasitics extracted from that database; then passes of the detailed router's first
# iteration over the whole block, each followed by the corner-spacing check of the held route
# (flow/scripts/eco_hold.py, check_main), until the check finds no pair or three passes ran; a held round over
# the nets of every marker that the router left between two nets, clock nets apart, followed by one more pass
# if that round leaves corner pairs, at most twice; and fill.
#
# The hold repair comes first because the repair stage repairs hold with the parasitics of the route before it,
# and its own route of the repaired nets then moves them: run 020 repaired to +3 ps and was signed off at -2.1 ps
# at FF (u_tc.update_way[1] to write data bit 0 of translation macro 2). The hold cells' nets are routed by the
# first pass.
#
# The passes: the held route routes only the nets that the patch and the repair need, with every other net held
# as special wiring, and the router counts no corner-to-corner spacing between its own wires and held ones (593
# pairs after run 020's repair, the same 593 that sign-off's routing check found). In a pass every net is
# ordinary, so the router's first iteration checks every wire and routes again only the nets in its markers,
# except the clock nets that the patch did not touch: those are held with their keep-out, as in the held
# route, so that their wires stay the closed block's. Run 021's first pass, with the clock nets ordinary, routed
# 29 of them again, and run 019 showed that new clock wires move untouched registers enough to break hold at
# FF. Only the first iteration runs (-droute_end_iter 0): the router's next iteration took as long again
# (22 min on 8 threads) and cleared one marker. Each pass runs in an OpenROAD process of its own, as the held
# route's rounds do.
import json
import os
import shutil
import subprocess
import sys

import odb

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402
import eco_keepout  # noqa: E402

build = os.environ["ECO_BUILD"]
logs = os.path.join(build, "logs")
threads = int(os.environ["NUM_CORES"])
source = os.path.join(build, "3_repair.odb")
target = os.path.join(build, "3_reroute.odb")
work = os.path.join(build, "reroute")
passes = 3
os.makedirs(work, exist_ok=True)


def fail(message):
    sys.exit(f"eco_reroute: {message}")


def check_source():
    """Every signal net of the repaired database is an ordinary net with a global route: the held route gives
    each held net its wire and guides back, and the repair's incremental global route gives the repaired nets
    theirs."""
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    special = [net.getName() for net in block.getNets()
               if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
    if special:
        fail(f"{len(special)} signal nets of {source} are special, first {special[0]}")
    nets = [net for net in block.getNets() if net.getITermCount() + net.getBTermCount() > 1
            and net.getSigType() not in ("POWER", "GROUND")]
    unguided = [net.getName() for net in nets if len(list(net.getGuides())) == 0]
    if unguided:
        fail(f"{len(unguided)} nets of {source} have no global route, first {unguided[0]}")
    print(f"eco_reroute: {len(nets)} nets, every one ordinary and with a global route", flush=True)
    clocks = sorted(net.getName() for net in nets if eco_hold.is_clock(net) or net.getNonDefaultRule() is not None)
    with open(clock_file, "w") as handle:
        json.dump(clocks, handle)
    print(f"eco_reroute: {len(clocks)} clock nets or nets with a non-default rule", flush=True)
    database.destroy(database)


def between(found):
    """The router's markers between two different signal nets of which none is a clock net or has a non-default
    rule. With every clock net ordinary, run 021's passes counted about 2,700 markers that join a clock net to a
    rail or another net 18 to 32 nm apart, against the clock nets' non-default spacing, on the closed block's own
    wires. The clock nets that the patch touched stay ordinary and can carry such markers. Every other marker
    between two nets is one that sign-off's routing check also finds, as the 4 end-of-line markers between
    _21681_ and _21984_ on M2 that run 021's first pass made and its later passes kept."""
    with open(clock_file) as handle:
        clocks = set(json.load(handle))
    kept = []
    for kind, names, place in found:
        signal = {name for name in names if not name.startswith(("VDD", "VSS"))}
        if len(signal) > 1 and not signal & clocks:
            kept.append((kind, sorted(signal), place))
    return kept


def openroad_tcl(script, log):
    path = os.path.join(work, os.path.basename(log).replace(".log", ".tcl"))
    with open(path, "w") as handle:
        handle.write(script)
    with open(log, "w") as handle:
        return subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", path],
                              env=dict(os.environ, NUM_CORES=str(threads)), stdout=handle,
                              stderr=subprocess.STDOUT).returncode



def hold_main():
    """The hold repair, in a session of its own: the repaired database with its extracted parasitics, the flow's
    hold repair at the repair stage's margin with the kit's delay cells, only the new cells moving, and their
    nets' wires removed and given global routes for the first pass."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
        if design.evalTclString("set ::eco_failed") != "0":
            fail(f"hold repair: {command.splitlines()[0]}: {design.evalTclString('set ::eco_message')}")
        return design.evalTclString("set ::eco_message")

    for command in ("source flow/scripts/kit.tcl", "source flow/scripts/corners.tcl", f"read_db {source}",
                    "set ::clock_tree_built 1", "read_constraints flow/constraints/func.sdc", "time_scan_ports",
                    "set_routing_layers -signal $signal_layers -clock $clock_layers",
                    f"read_spef -corner ss {spef}", f"read_spef -corner ff {spef}", "report_corners"):
        tcl(command)
    block = design.getBlock()
    before = {inst.getName() for inst in block.getInsts()}
    tcl("remove_fillers")
    tcl("global_route -start_incremental")
    tcl("unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]")
    tcl("repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose")
    tcl("set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]")
    added = [inst for inst in block.getInsts() if inst.getName() not in before]
    locked = []
    for inst in block.getInsts():
        if inst.getName() in before and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    names = set()
    for inst in added:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getName() not in names:
                names.add(net.getName())
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
    tcl(f"global_route -end_incremental -congestion_report_file {logs}/3_reroute_congestion.rpt")
    tcl("report_worst_slack -min")
    with open(os.path.join(build, "reports", "eco_reroute_cells.txt"), "w") as handle:
        handle.write("# cells that the reroute stage's hold repair added (flow/scripts/eco_reroute.py)\n")
        for inst in added:
            handle.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    print(f"eco_reroute: hold repair added {len(added)} cells, {len(names)} nets to route", flush=True)
    tcl(f"write_db {held}")
    sys.exit(0)


def held_main():
    """A held round, in a session of its own: the nets named in the state file lose their wires and are routed
    through the router's whole schedule with every other net held (flow/scripts/eco_hold.py, route), then the
    corner-spacing check; the result file gets the round's message, database and corner-spacing markers."""
    from openroad import Design, Tech

    with open(os.environ["ECO_REROUTE_HELD"]) as handle:
        state = json.load(handle)
    tech = Tech()
    design = Design(tech)
    for command in ("source flow/scripts/kit.tcl", f"read_db {state['in']}",
                    "set_routing_layers -signal $signal_layers -clock $clock_layers"):
        design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
        if design.evalTclString("set ::eco_failed") != "0":
            fail(f"held round: {command}: {design.evalTclString('set ::eco_message')}")
    block = design.getBlock()
    eco_hold.free(block, state["nets"])
    message, routed, markers = eco_hold.route(design, block, state["nets"], state["report"], [], state["work"],
                                              threads, corner_rounds=0, copy_zones=state.get("zones", []))
    with open(state["result"], "w") as handle:
        json.dump({"message": message, "database": routed, "markers": markers}, handle)
    sys.exit(0)


def pin_place(database_path, pin):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    place = eco_hold.pin_place(database.getChip().getBlock(), pin)
    database.destroy(database)
    return place


def pass_main():
    """One pass, in a session of its own: the router's first iteration over the whole block with every net
    ordinary but the clock nets that the patch did not touch, which are held with their keep-out
    (flow/scripts/eco_hold.py, clock_keepout) and a copy of their shapes as obstructions (clock_copies), so
    that their wires stay the closed block's and the router judges its wires against them. The access points
    that an earlier route wrote are removed, so that the router computes every pin's again: run 021's second
    pass, with them kept, stopped on DRT-1231 at a translation macro's output pin."""
    from openroad import Design, Tech

    with open(os.environ["ECO_REROUTE_PASS"]) as handle:
        state = json.load(handle)
    tech = Tech()
    design = Design(tech)

    def tcl(command):
        design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
        if design.evalTclString("set ::eco_failed") != "0":
            fail(f"{state['label']}: {command.splitlines()[0]}: {design.evalTclString('set ::eco_message')}")

    for command in ("source flow/scripts/kit.tcl", f"read_db {state['in']}",
                    "set_routing_layers -signal $signal_layers -clock $clock_layers"):
        tcl(command)
    block = design.getBlock()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)
    for pin in state["pins"]:
        name = eco_hold.pin_net(block, pin)
        if name is None:
            fail(f"{state['label']}: DRT-1231 on {pin}, whose net is not a signal net")
        if block.findNet(name).getWire() is not None:
            odb.dbWire_destroy(block.findNet(name).getWire())
        print(f"eco_reroute: {name} unrouted for its pin {pin}", flush=True)
    touched = touched_clocks()
    clocks = {net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is not None
              and (eco_hold.is_clock(net) or net.getNonDefaultRule() is not None) and net.getName() not in touched}
    held = eco_hold.hold(block, set(), only=clocks)
    print(f"eco_reroute: {state['label']}: {len(held)} clock nets held, {len(touched)} that the patch touched "
          f"left ordinary", flush=True)
    obstructions = eco_hold.clock_keepout(block, held, state["cut_points"], state["label"])
    obstructions += clock_copies(block, held, state["cut_points"], state["label"])
    tcl(f"detailed_route -output_drc {state['report']} -verbose 1 -droute_end_iter 0")
    eco_keepout.remove(obstructions)
    eco_hold.release(held)
    tcl(f"write_db {state['out']}")
    sys.exit(0)


def clock_copies(block, held, cut_points, label):
    """A routing obstruction over every shape of each held clock net on M2 to M7, but within the keep-out's cut
    margin of a cut point. The router counts no corner-to-corner spacing between its own wires and held
    wiring, and it does count it against obstructions (run 024's first pass counted 1,072 corner-spacing
    markers against the keep-out). Run 025's first pass, with the clock nets held and no such copy, left 137
    corner-spacing markers between nets for the check after it, 136 of them between a clock net and a signal
    net (117 on M3): the signal wires were new in the held route (60), the repair (2) or the pass itself (75),
    and no pass saw them, where a pass with the clock nets ordinary does. Two fixed shapes are judged against
    each other by no rule, so the copy and its clock wire stand together. With the copies, run 025's second
    pass left 12 such markers, but it and the third pass each stopped on DRT-1231 at a scan flop's SE pin, also
    with the keep-out and the copies cut back within 1.5 um of the pin, so each ran with that pin's
    scan-enable net unrouted, and the second left 13 shorts, 11 on that net. Cutting the copies back at every
    pin, as the keep-out is, would leave 62 of the 65 pairs that could be matched to a clock shape without
    a copy, so that is not the remedy."""
    rules = eco_keepout.layer_rules(block)
    cut = int(eco_keepout.CUT_MARGIN_UM * block.getDbUnitsPerMicron())
    made = []
    for net, _, _, rects, vias in held:
        if not (eco_hold.is_clock(net) or net.getNonDefaultRule() is not None):
            continue
        for layer, box in eco_keepout.boxes(rects, vias):
            if layer not in rules or any(box[0] - cut < x < box[2] + cut and box[1] - cut < y < box[3] + cut
                                         for x, y in cut_points):
                continue
            made.append(odb.dbObstruction_create(block, rules[layer][0], *box))
    print(f"eco_reroute: {label}: {len(made)} obstructions over the held clock nets' own shapes", flush=True)
    return made


def touched_clocks():
    path = os.path.join(build, "reports", "eco_clock_nets_touched.txt")
    if not os.path.exists(path):
        fail(f"{path} not found: the route stage writes it")
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


spef = os.path.join(work, "3_repair.spef")
held = os.path.join(work, "hold.odb")
clock_file = os.path.join(work, "clock_nets.json")
if os.environ.get("ECO_REROUTE_HOLD"):
    hold_main()
if os.environ.get("ECO_REROUTE_HELD"):
    held_main()
if os.environ.get("ECO_REROUTE_PASS"):
    pass_main()

# ECO_REROUTE_RESUME=N starts after pass N of an earlier run of this stage, from its database, report and check
# ECO_REROUTE_RESUME=heldK starts after held round K
resume_held = os.environ.get("ECO_REROUTE_RESUME", "").startswith("held")
resume = passes if resume_held else int(os.environ.get("ECO_REROUTE_RESUME", "0"))
if not resume:
    for stale in os.listdir(work):
        path = os.path.join(work, stale)
        shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    check_source()
if os.path.exists(target):
    os.remove(target)

if not resume:
    # parasitics of the repaired database, extracted in a session of their own as in the repair stage, then the hold
    # repair in a session of its own
    log = os.path.join(logs, "3_reroute_extract.log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", "flow/scripts/extract.tcl"],
                              env=dict(os.environ, EXTRACT_DB=source, EXTRACT_SPEF=spef), stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(spef):
        fail(f"extraction ended with exit code {code}, see {log}")
    log = os.path.join(logs, "3_reroute_hold.log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                              env=dict(os.environ, ECO_REROUTE_HOLD="1"), stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        for line in handle:
            if line.startswith("eco_reroute:"):
                print(line.rstrip(), flush=True)
    if code != 0 or not os.path.exists(held):
        fail(f"hold repair ended with exit code {code}, see {log}")


def regular_pass(number, start):
    """One pass: the router's first iteration (pass_main), then the corner-spacing check. Returns the routed
    database, the router's markers and the number of corner-spacing markers between nets."""
    routed = os.path.join(work, f"pass{number}.odb")
    report = os.path.join(logs, f"3_reroute_drc.rpt.pass{number}")
    log = os.path.join(logs, f"3_reroute_pass{number}.log")
    # the hold repair took the fillers out, and they are placed again at the end. A pass that stops on DRT-1231
    # runs again with the clock keep-out cut back around the pin, then with that pin's net unrouted, as the
    # sign-off closing notes advise
    pins, cut_points = [], []
    for attempt in range(5):
        state = {"in": start, "out": routed, "report": report, "pins": pins, "cut_points": cut_points,
                 "label": f"pass {number}"}
        path = os.path.join(work, f"pass{number}_state.json")
        with open(path, "w") as handle:
            json.dump(state, handle)
        for stale in (routed, report):
            if os.path.exists(stale):
                os.remove(stale)
        with open(log, "w") as handle:
            code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                                  env=dict(os.environ, ECO_REROUTE_PASS=path), stdout=handle,
                                  stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            for line in handle:
                if line.startswith(("eco_hold:", "eco_reroute:")):
                    print(line.rstrip(), flush=True)
        pin = eco_hold.pin_without_access(log)
        if pin is None or pin in pins:
            break
        shutil.copyfile(log, f"{log}.stop{attempt + 1}")
        place = pin_place(start, pin)
        if place is not None and place not in cut_points:
            cut_points.append(place)
            print(f"eco_reroute: pass {number}: DRT-1231 on {pin}; the pass runs again with the clock keep-out cut "
                  f"back around it", flush=True)
        else:
            pins.append(pin)
            print(f"eco_reroute: pass {number}: DRT-1231 on {pin}; the pass runs again with its net unrouted",
                  flush=True)
    if code != 0 or not os.path.exists(routed) or not os.path.exists(report):
        fail(f"pass {number}: the route ended with exit code {code}, see {log}")
    found = eco_hold.violations(report)
    kinds = {}
    for kind, names, _ in found:
        key = f"{kind}, clock net" if any(name.startswith("clknet") for name in names) else kind
        kinds[key] = kinds.get(key, 0) + 1
    print(f"eco_reroute: pass {number}: the router's first iteration counts {len(found)} markers, by type {kinds}",
          flush=True)

    state = {"check": True, "in": routed, "report": f"{report}.check", "result": os.path.join(work, f"check{number}.json"),
             "round": f"reroute pass {number}", "routed_all": []}
    path = os.path.join(work, f"check{number}_state.json")
    with open(path, "w") as handle:
        json.dump(state, handle)
    code = eco_hold._session(path, os.path.join(logs, f"3_reroute_check{number}.log"), threads)
    if code != 0 or not os.path.exists(state["result"]):
        fail(f"pass {number}: the corner-spacing check ended with exit code {code} and no result")
    with open(state["result"]) as handle:
        result = json.load(handle)
    if result["error"] is not None:
        fail(f"pass {number}: the corner-spacing check: {result['error']}")
    markers = result["violations"]
    print(f"eco_reroute: pass {number}: {markers} corner-spacing markers between nets, see {state['report']}",
          flush=True)
    return routed, found, result["violations"]


def held_round(cycle, start, found):
    """A held round over the nets of the markers between nets (between) in its own session; returns its database,
    its corner-spacing markers and the router's markers of its last round."""
    nets = sorted({name for _, names, _ in between(found) for name in names})
    print(f"eco_reroute: held round {cycle}: the nets of {len(between(found))} markers between nets, "
          f"{' '.join(nets)}, are routed with every other net held", flush=True)
    report = f"{logs}/3_reroute_drc.rpt.held{cycle}"
    state = {"in": start, "nets": nets, "report": report, "work": os.path.join(work, f"held{cycle}"),
             "result": os.path.join(work, f"held{cycle}.json")}
    path = os.path.join(work, f"held{cycle}_state.json")
    with open(path, "w") as handle:
        json.dump(state, handle)
    log = os.path.join(logs, f"3_reroute_held{cycle}.log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                              env=dict(os.environ, ECO_REROUTE_HELD=path), stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        for line in handle:
            if line.startswith(("eco_hold:", "eco_reroute:")):
                print(line.rstrip(), flush=True)
    if code != 0 or not os.path.exists(state["result"]):
        fail(f"held round {cycle} ended with exit code {code} and no result, see {log}")
    return held_result(cycle)


def held_result(cycle):
    with open(os.path.join(work, f"held{cycle}.json")) as handle:
        result = json.load(handle)
    if result["message"] is not None:
        fail(f"held round {cycle}: {result['message']}")
    return result["database"], result["markers"], eco_hold.violations(f"{logs}/3_reroute_drc.rpt.held{cycle}")


fillers = "foreach vt {R L SL} { foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} " \
          "{ lappend fillers ${cell}_ASAP7_75t_$vt } }"
cycles = 2
markers = None
start = held
first_cycle = 1
if resume_held:
    # after held round K of an earlier run: its pass follows if it left corner pairs
    first_cycle = int(os.environ["ECO_REROUTE_RESUME"][4:])
    start, markers, found = held_result(first_cycle)
    print(f"eco_reroute: resumed after held round {first_cycle}, {markers} corner-spacing markers", flush=True)
    if markers:
        start, found, markers = regular_pass(passes + first_cycle, start)
    first_cycle += 1
elif resume:
    start = os.path.join(work, f"pass{resume}.odb")
    with open(os.path.join(work, f"check{resume}.json")) as handle:
        markers = json.load(handle)["violations"]
    found = eco_hold.violations(os.path.join(logs, f"3_reroute_drc.rpt.pass{resume}"))
    print(f"eco_reroute: resumed after pass {resume}, {markers} corner-spacing markers", flush=True)
    first_cycle = max(1, resume - passes + 1)
if not resume_held and (not resume or (resume < passes and markers)):
    for number in range(resume + 1, passes + 1):
        start, found, markers = regular_pass(number, start)
        if markers == 0:
            break

# A marker that the router counts between two nets in its first iteration stays there in the next pass too:
# run 021's first and second passes both left a new hold cell's net across an untouched net's wire on M3, and
# its first, second and fourth passes the 4 end-of-line markers between _21681_ and _21984_ on M2. The nets of such markers are routed in a held
# round (flow/scripts/eco_hold.py), which the router takes through its whole schedule, with those nets
# ordinary and every other net held, and which ends with the corner-spacing check. The held round's new wires
# can meet held ones corner to corner, which it does not see (4 pairs in run 021), so one more pass with every
# net ordinary follows when the check finds pairs.
for cycle in range(first_cycle, cycles + 1):
    if not between(found):
        break
    start, markers, found = held_round(cycle, start, found)
    if markers:
        start, found, markers = regular_pass(passes + cycle, start)
left = between(found)

code = openroad_tcl(f"""source flow/scripts/kit.tcl
read_db {start}
set fillers {{}}
{fillers}
filler_placement $fillers
global_connect
check_placement -verbose
write_db {target}
""", os.path.join(logs, "3_reroute_fill.log"))
if code != 0 or not os.path.exists(target):
    fail(f"fill and write ended with exit code {code}, see {logs}/3_reroute_fill.log")
# markers left are reported here and judged by sign-off's routing check
print(f"eco_reroute: wrote {target}; {markers} corner-spacing markers and {len(left)} router markers between nets "
      f"left, clock nets apart", flush=True)
for kind, names, place in left:
    print(f"eco_reroute: left: {kind} between {' '.join(names)} at {place}", flush=True)
