# Probe of flow/scripts/eco_hold.py on a routed database (ECO_START_DB, default build/flow/final/safflower_its.odb),
# run from the project root under openroad -python with PLATFORM_DIR, FLOW_BUILD and NUM_CORES set; not part of CI.
import os, sys, time
sys.path.insert(0, "flow/scripts")
import odb
from openroad import Design, Tech
import eco_hold
tech = Tech(); design = Design(tech)
def tcl(c):
    design.evalTclString("set ::f [catch {" + c + "} ::m]")
    if design.evalTclString("set ::f") != "0": sys.exit(c + ": " + design.evalTclString("set ::m"))
tcl("source flow/scripts/kit.tcl")
tcl("read_db " + os.environ.get("ECO_START_DB", "build/flow/final/safflower_its.odb") + "")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
block = design.getBlock()
nets = [n for n in block.getNets() if not n.isSpecial() and n.getWire() is not None and n.getITermCount() >= 3][3000:3040]
nets.append(block.findNet("clknet_leaf_55_clk_regs"))
names = {n.getName() for n in nets}
eco_hold.free(block, names)
print("GUIDES", sum(len(list(n.getGuides())) for n in nets), flush=True)
# zones: none; route with the freed nets
msg, routed = eco_hold.route(design, block, names, os.environ["FLOW_BUILD"] + "/gtest5_drc.rpt", [],
                             os.environ["FLOW_BUILD"] + "/gtest5_rounds", int(os.environ["NUM_CORES"]), rounds=1)
print("RESULT", msg, flush=True)
