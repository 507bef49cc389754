# Repair stage of the parity ECO, run under openroad -python on its routed database with the parasitics extracted
# from it (flow/scripts/extract.tcl): slew and capacitance, then setup, then hold, as the frozen flow's repair
# stage does, with only the new and resized cells moving. Their nets are then routed with every other wire held
# (flow/scripts/eco_hold.py).
import os
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/scripts")
import eco_hold  # noqa: E402

build = os.environ["ECO_BUILD"]
logs = os.path.join(build, "logs")

# a Tcl error inside evalTclString ends the process with a segmentation fault, so every command runs under catch
tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString("set ::eco_failed [catch {" + command + "} ::eco_message]")
    if design.evalTclString("set ::eco_failed") != "0":
        sys.exit(f"eco_repair: {command.splitlines()[0]}: {design.evalTclString('set ::eco_message')}")
    return design.evalTclString("set ::eco_message")


tcl("source flow/scripts/kit.tcl")
tcl("source flow/scripts/corners.tcl")
# the held route's rounds run in sessions of their own (flow/scripts/eco_hold.py), and this script then runs
# once more on their routed database, with ECO_REPAIR_ROUTED set, to fill it and write the stage
routed_db = os.environ.get("ECO_REPAIR_ROUTED")
tcl(f"read_db {routed_db or build + '/2_route.odb'}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints flow/constraints/func.sdc")
tcl("time_scan_ports")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
block = design.getBlock()


def fill_and_write():
    tcl("""set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers""")
    tcl("global_connect")
    tcl("check_placement -verbose")
    tcl("write_stage 3_repair")


if routed_db:
    fill_and_write()
    sys.exit(0)

# parasitics of the routed wires, extracted in a session of their own because extraction drops the router's
# patches
tcl(f"read_spef -corner ss {build}/2_route.spef")
tcl(f"read_spef -corner ff {build}/2_route.spef")
tcl("report_corners")
tcl("report_check_types -max_slew -max_capacitance -max_fanout -violators")

routed = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
places = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
tcl("remove_fillers")
tcl("global_route -start_incremental")

# with the routed block's own parasitics this session's slack agreed with sign-off's within 0.1 ps in the frozen
# flow (run 013). Here the nets of the changed cells and those beside them are routed again after the repair,
# which moved hold by up to 1.6 ps at sign-off in run 019 (repaired to +0.6 ps, signed off at -1.0 ps), so
# setup and hold are repaired to a margin of 3 ps. Hold cells are the kit's delay cells, which the flow
# otherwise keeps out.
tcl("repair_design")
tcl("repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose")
tcl("unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]")
tcl("repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -verbose")
tcl("set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]")

changed, locked = [], []
for inst in block.getInsts():
    if routed.get(inst.getName()) == inst.getMaster().getName():
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    else:
        changed.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
print(f"eco_repair: {len(changed)} new or resized cells")

# the cells that this stage adds, resizes or moves, for the ECO's list of changed start cells
with open(os.path.join(build, "reports", "eco_repair_cells.txt"), "w") as handle:
    handle.write("# cells that the repair stage added, resized or moved (flow/scripts/eco_repair.py)\n")
    for inst in changed:
        name = inst.getName()
        if name not in routed:
            handle.write(f"added {name} {inst.getMaster().getName()}\n")
        else:
            handle.write(f"resized {name} {routed[name]} {inst.getMaster().getName()}\n")
            if tuple(inst.getLocation()) != tuple(places[name]):
                handle.write(f"moved {name}\n")

# a routed block that needs no repair is passed on as it is
if not changed:
    shutil.copyfile(f"{build}/2_route.odb", f"{build}/3_repair.odb")
    print(f"eco_repair: nothing to repair, wrote {build}/3_repair.odb as a copy of the routed database")
    sys.exit(0)

# every net on a changed cell loses its wires and is routed again, with every other wire held
names = set()
for inst in changed:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and net.getName() not in names:
            names.add(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
print(f"eco_repair: {len(names)} nets routed again")
tcl(f"global_route -end_incremental -congestion_report_file {logs}/3_congestion.rpt")
scale = block.getDbUnitsPerMicron()
zones = [eco_hold.widened(inst.getBBox(), int(0.2 * scale)) for inst in changed]
threads = int(os.environ["NUM_CORES"])
# no corner check or round here: corner spacing against held wires is checked and routed again in the reroute
# stage (flow/scripts/eco_reroute.py)
message, routed_path, _ = eco_hold.route(design, block, names, f"{logs}/3_repair_drc.rpt", zones,
                                         os.path.join(build, "repair_rounds"), threads, check=False)
if message is not None:
    sys.exit(f"eco_repair: detailed route of the repaired nets: {message}")
print(f"eco_repair: {len(names)} nets routed again; corner spacing is left to the reroute stage", flush=True)
code = subprocess.run(["openroad", "-python", "-threads", str(threads), "-exit", os.path.abspath(__file__)],
                      env=dict(os.environ, ECO_REPAIR_ROUTED=routed_path)).returncode
if code != 0:
    sys.exit(f"eco_repair: fill and write of {routed_path} ended with exit code {code}")

