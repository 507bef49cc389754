# The parity ECO on the closed database, run under openroad -python: the patched netlist's changed cones are
# copied in (eco_import.py), the new cells are legalized with every other cell locked, and the nets that the patch
# touched are routed again inside one incremental global route.
import collections
import json
import os
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402
import eco_import  # noqa: E402

build = os.environ["ECO_BUILD"]
logs = os.path.join(build, "logs")
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)

# a Tcl error inside evalTclString ends the process with a segmentation fault, so every command runs under catch
tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
    if design.evalTclString("set ::eco_failed") != "0":
        sys.exit(f"eco_route: {command.splitlines()[0]}: {design.evalTclString('set ::eco_message')}")
    return design.evalTclString("set ::eco_message")


tcl("source flow/scripts/kit.tcl")
tcl("source flow/scripts/corners.tcl")
# the held route's rounds run in sessions of their own (flow/scripts/eco_hold.py), and this script then runs
# once more on their routed database, with ECO_ROUTE_ROUTED set, to fill it and write the stage
routed_db = os.environ.get("ECO_ROUTE_ROUTED")
tcl(f"read_db {routed_db or os.environ['ECO_START_DB']}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints flow/constraints/func.sdc")
tcl("time_scan_ports")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
db = design.getDb()
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


# free area beside the translation macros: the middle band over their span and the four pin channels
def translation_regions():
    boxes = {}
    for inst in block.getInsts():
        name = eco_import.plain(inst.getName())
        if inst.getMaster().getName() == "fakeram_256x64":
            index = int(name.split("gen_macro[")[1].split("]")[0])
            box = inst.getBBox()
            boxes[index] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if len(boxes) != 8:
        sys.exit(f"eco_route: {len(boxes)} translation macros found, expected 8")
    regions = {}
    for row, pairs in (("north", ((0, 1), (2, 3))), ("south", ((4, 5), (6, 7)))):
        for left, right in pairs:
            a, b = boxes[left], boxes[right]
            regions[f"channel {left}-{right}"] = (a[2], min(a[1], b[1]), b[0], max(a[3], b[3]))
    south_top = max(boxes[i][3] for i in (4, 5, 6, 7))
    north_bottom = min(boxes[i][1] for i in (0, 1, 2, 3))
    regions["middle band"] = (min(box[0] for box in boxes.values()), south_top,
                              max(box[2] for box in boxes.values()), north_bottom)
    return regions


def filler_area(regions):
    """Square microns of fill and decap cells, which are the free sites of a filled block, in each region."""
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (master.startswith("FILLER") or master.startswith("DECAP")):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                area[name] += box.getDX() * box.getDY() / scale / scale
    return area


def fill_and_write(regions):
    tcl("""set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers""")
    tcl("global_connect")
    tcl("check_placement -verbose")
    free_after = filler_area(regions)
    for name in regions:
        print(f"eco_route: free after the ECO, {name}: {free_after[name]:.1f} um2")
    tcl("write_stage 2_route")


def cell_area(insts, regions):
    area = collections.Counter()
    for inst in insts:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        placed = False
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                area[name] += box.getDX() * box.getDY() / scale / scale
                placed = True
        if not placed:
            area["elsewhere"] += box.getDX() * box.getDY() / scale / scale
    return area


regions = translation_regions()
if routed_db:
    fill_and_write(regions)
    sys.exit(0)
free_before = filler_area(regions)
site = block.getRows()[0].getSite()
site_area = site.getWidth() * site.getHeight() / scale / scale
for name in regions:
    print(f"eco_route: free before the ECO, {name}: {free_before[name]:.1f} um2, "
          f"{round(free_before[name] / site_area)} sites")

# the frozen flow's global-route adjustments, which leave M2 and M3 free for pin access
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.4")
tcl("set_global_routing_layer_adjustment M4-M7 0.25")
tcl("remove_fillers")
tcl("global_route -start_incremental")

module = json.load(open(os.environ["ECO_NETLIST_JSON"]))["modules"]["safflower_its"]
touched, created = eco_import.patch(db, block, module, reports, os.environ["ECO_SCOPE"].split())
created_ids = {inst.getId() for inst in created}

# clock nets that the patch touched, the only ones whose wires may differ from the closed block's
with open(os.path.join(reports, "eco_clock_nets_touched.txt"), "w") as handle:
    handle.write("# clock nets whose pins the patch changed (flow/scripts/eco_route.py)\n")
    for net in sorted(touched, key=lambda net: net.getName()):
        if eco_hold.is_clock(net) or net.getNonDefaultRule() is not None:
            handle.write(f"{net.getName()}\n")

# only the new cells move
locked = []
for inst in block.getInsts():
    if inst.getId() not in created_ids and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

placed_area = cell_area(created, regions)
for name in list(regions) + ["elsewhere"]:
    print(f"eco_route: new cells placed, {name}: {placed_area[name]:.1f} um2")

for net in touched:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl(f"global_route -end_incremental -congestion_report_file {logs}/2_congestion.rpt")


# Only the touched nets are routed: every other routed net is held as special wiring for the route
# (flow/scripts/eco_hold.py), so that the router's work follows the patch and no untouched wire moves. Slew and
# timing are repaired after the route, from extracted parasitics, in the repair stage.
names = {net.getName() for net in touched}
zones = [eco_hold.widened(inst.getBBox(), int(0.2 * scale)) for inst in created]
threads = int(os.environ["NUM_CORES"])
# Corner spacing against held wires, which the router does not see here, is checked and routed again in the
# reroute stage (flow/scripts/eco_reroute.py), so the route ends at its first round with no violation.
message, routed, _ = eco_hold.route(design, block, names, f"{logs}/2_route_drc.rpt", zones,
                                    os.path.join(build, "route_rounds"), threads, check=False)
if message is not None:
    sys.exit(f"eco_route: detailed route of the touched nets: {message}")
print(f"eco_route: {len(names)} touched nets routed, every other wire held; corner spacing is left to the reroute "
      f"stage", flush=True)
code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                      env=dict(os.environ, ECO_ROUTE_ROUTED=routed)).returncode
if code != 0:
    sys.exit(f"eco_route: fill and write of {routed} ended with exit code {code}")

