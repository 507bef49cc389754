# Route of the repair stage, run under openroad -python after flow/scripts/eco.tcl when that stage changed cells.
# It reads the repaired database (5_3_unrouted.odb), whose changed cells' nets have lost their wires and have
# incremental global-route guides, and routes those nets, and the nets beside the changed cells on M1 to M3, with
# every other routed net held (flow/scripts/eco_hold.py). The router counts no corner spacing against held wiring,
# so the route ends with the router's checker over the whole block and corner rounds, in which held shapes near
# the markers of every round so far are copied as obstructions that the router does judge, and the round with
# the fewest pairs is kept. Copies over every held shape in the routed nets' guides were tried in their place and
# left two end-of-line keep-out violations against the copies that three rounds did not clear. A second session
# then fills the rows and writes 5_3_eco.odb.
import os
import subprocess
import sys

from openroad import Design, Tech

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402

build = os.environ["FLOW_BUILD"]
logs = os.path.join(build, "logs")
threads = int(os.environ["NUM_CORES"])

# the Tech object must outlive the design, or the first command ends in a segmentation fault
tech = Tech()
design = Design(tech)


def tcl(command):
    # a Tcl error inside evalTclString ends the process with a segmentation fault, so every command runs under catch
    design.evalTclString("set ::repair_failed [catch {" + command + "} ::repair_message]")
    if design.evalTclString("set ::repair_failed") != "0":
        sys.exit(f"repair_route: {command.splitlines()[0]}: {design.evalTclString('set ::repair_message')}")
    return design.evalTclString("set ::repair_message")


tcl("source flow/scripts/kit.tcl")
routed_db = os.environ.get("REPAIR_ROUTED")
tcl(f"read_db {routed_db or os.path.join(build, '5_3_unrouted.odb')}")
block = design.getBlock()

if routed_db:
    # second session: fill as in detailed routing and write the stage
    tcl("""set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers""")
    tcl("global_connect")
    tcl("check_placement -verbose")
    tcl("write_stage 5_3_eco")
    sys.exit(0)

tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


names = set(lines(os.path.join(build, "5_3_nets.txt")))
cells = lines(os.path.join(build, "5_3_cells.txt"))
if not names or not cells:
    sys.exit("repair_route: no nets or no cells listed by the repair stage")
missing = [name for name in names if block.findNet(name) is None] + [name for name in cells
                                                                      if block.findInst(name) is None]
if missing:
    sys.exit(f"repair_route: {len(missing)} listed nets or cells are not in the block, first {missing[0]}")
scale = block.getDbUnitsPerMicron()
zones = [eco_hold.widened(block.findInst(name).getBBox(), int(0.2 * scale)) for name in cells]
print(f"repair_route: {len(names)} nets of {len(cells)} changed cells to route", flush=True)

work = os.path.join(build, "repair_rounds")
message, routed_path, markers = eco_hold.route(design, block, names, os.path.join(logs, "5_3_eco_drc.rpt"), zones,
                                               work, threads, check=True, corner_rounds=4)
if message is not None:
    sys.exit(f"repair_route: detailed route of the repaired nets: {message}")
# markers left after the corner round are written down by the route (eco_hold: ... corner-spacing markers left)
# and stand for sign-off's routing check to judge; their count goes to a report of its own
with open(os.path.join(logs, "5_3_corner_markers.txt"), "w") as handle:
    handle.write(f"corner-spacing markers between nets left after the repair stage's route: {markers}\n")
print(f"repair_route: routed, {markers} corner-spacing markers between nets left, database {routed_path}",
      flush=True)
code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                      env=dict(os.environ, REPAIR_ROUTED=routed_path)).returncode
if code != 0:
    sys.exit(f"repair_route: fill and write of {routed_path} ended with exit code {code}")
