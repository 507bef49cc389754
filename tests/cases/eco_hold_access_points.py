# Probe of flow/scripts/eco_hold.py on a routed database (ECO_START_DB, default build/flow/final/safflower_its.odb),
# run from the project root under openroad -python with PLATFORM_DIR, FLOW_BUILD and NUM_CORES set; not part of CI.
import os, sys
sys.path.insert(0, "flow/scripts")
import odb
from openroad import Design, Tech
import eco_hold
tech = Tech(); design = Design(tech)
mode = os.environ["APMODE"]
out = os.environ["FLOW_BUILD"] + "/" + mode
def tcl(c):
    design.evalTclString("set ::f [catch {" + c + "} ::m]")
    if design.evalTclString("set ::f") != "0": sys.exit(c + ": " + design.evalTclString("set ::m"))
os.environ.setdefault("FLOW_BUILD", out)
tcl("source flow/scripts/kit.tcl")
tcl("read_db " + os.environ.get("ECO_START_DB", "build/flow/final/safflower_its.odb") + "")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
block = design.getBlock()
nets = [n for n in block.getNets() if not n.isSpecial() and n.getWire() is not None and n.getITermCount() == 2][5000:5020]
names = {n.getName() for n in nets}
for n in nets: odb.dbWire_destroy(n.getWire())
if mode == "destroy":
    aps = list(block.getAccessPoints())
    for ap in aps: odb.dbAccessPoint_destroy(ap)
    print("destroyed", len(aps), "access points", flush=True)
if mode == "clear":
    for inst in block.getInsts():
        for it in inst.getITerms(): it.clearPrefAccessPoints()
msg, routed = eco_hold.route(design, block, names, out + "_drc.rpt", [], out + "_rounds",
                             int(os.environ["NUM_CORES"]), rounds=1)
print("RESULT", mode, msg, flush=True)
