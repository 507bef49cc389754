# Probe of flow/scripts/eco_hold.py on a routed database (ECO_START_DB, default build/flow/final/safflower_its.odb),
# run from the project root under openroad -python with PLATFORM_DIR, FLOW_BUILD and NUM_CORES set; not part of CI.
import os
import sys, time
sys.path.insert(0, "flow/scripts")
import odb
from openroad import Design, Tech
import eco_hold
tech = Tech(); design = Design(tech)
design.evalTclString("read_db " + os.environ.get("ECO_START_DB", "build/flow/final/safflower_its.odb") + "")
block = design.getBlock()
t=time.time()
n=nr=nv=0; bad=0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None: continue
    try:
        rects, vias = eco_hold.wire_shapes(net.getWire())
    except ValueError as e:
        bad += 1
        if bad < 8: print(e)
        continue
    nr += len(rects); nv += len(vias); n += 1
print("nets", n, "bad", bad, "rects", nr, "vias", nv, time.time()-t)
