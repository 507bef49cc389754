# Probe of flow/scripts/eco_hold.py on a routed database (ECO_START_DB, default build/flow/final/safflower_its.odb),
# run from the project root under openroad -python with PLATFORM_DIR, FLOW_BUILD and NUM_CORES set; not part of CI.
import os
import sys
sys.path.insert(0, "flow/scripts")
import odb
from openroad import Design, Tech
import eco_hold
tech = Tech(); design = Design(tech)
design.evalTclString("read_db " + os.environ.get("ECO_START_DB", "build/flow/final/safflower_its.odb") + "")
block = design.getBlock()
nets = [n for n in block.getNets() if not n.isSpecial() and n.getWire() is not None]
keep = {n.getName() for n in nets[200:]}
before = {n.getName(): (n.getWire().length(), [n.getWire().getData(i) for i in range(n.getWire().length())], len(n.getGuides())) for n in nets[:200]}
held = eco_hold.hold(block, keep)
print("held", len(held), "special", sum(1 for n in nets[:200] if n.isSpecial()), "guides", sum(len(n.getGuides()) for n in nets[:200]))
eco_hold.release(held)
ok = all((n.getWire().length(), [n.getWire().getData(i) for i in range(n.getWire().length())], len(n.getGuides())) == before[n.getName()] for n in nets[:200])
print("restored", ok, sum(b[2] for b in before.values()))
