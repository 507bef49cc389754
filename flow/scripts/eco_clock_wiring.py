# Clock nets of an ECO stage's database whose wires differ from the closed block's, under openroad -python.
# Usage: eco_clock_wiring.py LABEL START_DB STAGE_DB TOUCHED_FILE [--plant NET]
# Fails when a clock net that the patch did not touch has other wires than in the closed block. --plant moves
# one wire of NET by one track in memory first, so that the check must fail.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_hold  # noqa: E402


def fail(message):
    sys.exit(f"eco_clock_wiring: {message}")


def load(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} has no block")
    return database.getChip().getBlock()


def clock_wiring(block):
    wiring = {}
    for net in block.getNets():
        if net.isSpecial() or not (eco_hold.is_clock(net) or net.getNonDefaultRule() is not None):
            continue
        wire = net.getWire()
        if wire is None:
            wiring[net.getName()] = ()
            continue
        rects, vias = eco_hold.wire_shapes(wire)
        wiring[net.getName()] = tuple(sorted([(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects]
                                             + [(via.getName(), x, y) for via, x, y in vias]))
    return wiring


arguments = sys.argv[1:]
plant = None
if "--plant" in arguments:
    position = arguments.index("--plant")
    plant = arguments[position + 1]
    del arguments[position:position + 2]
if len(arguments) != 4:
    fail("usage: eco_clock_wiring.py LABEL START_DB STAGE_DB TOUCHED_FILE [--plant NET]")
label, start_path, stage_path, touched_path = arguments
if not os.path.exists(touched_path):
    fail(f"{touched_path} not found")
with open(touched_path) as handle:
    touched = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

before = clock_wiring(load(start_path))
after = clock_wiring(load(stage_path))
if not before:
    fail(f"no clock net found in {start_path}")
if plant is not None:
    if not after.get(plant):
        fail(f"--plant: {plant} is not a routed clock net of {stage_path}")
    shapes = list(after[plant])
    for index, shape in enumerate(shapes):
        if len(shape) == 5:
            layer, x1, y1, x2, y2 = shape
            shapes[index] = (layer, x1, y1 + 48, x2, y2 + 48)
            break
    after[plant] = tuple(sorted(shapes))

changed = sorted(name for name in before if name in after and before[name] != after[name])
removed = sorted(name for name in before if name not in after)
added = sorted(name for name in after if name not in before)
untouched = [name for name in changed + removed if name not in touched]
print(f"eco_clock_wiring: {label}: {len(changed)} of {len(before)} clock nets of the closed block have other wires, "
      f"{len(changed) - len([name for name in changed if name not in touched])} of them touched by the patch; "
      f"{len(removed)} removed, {len(added)} added")
for name in untouched:
    print(f"eco_clock_wiring: {label}: untouched clock net {name} "
          f"{'removed' if name in removed else 'has other wires'}")
if untouched:
    fail(f"{label}: {len(untouched)} clock nets that the patch did not touch differ from the closed block")
