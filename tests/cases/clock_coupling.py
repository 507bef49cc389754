#!/usr/bin/env python3
"""Copies a SPEF file with the coupling capacitors of one net scaled so that they add up to a given value, and
the net's *D_NET total raised or lowered by the same amount.

    python3 tests/cases/clock_coupling.py IN.spef OUT.spef NET FF
"""
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
source, target, net, wanted = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
units = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

with open(source) as handle:
    lines = handle.readlines()

# capacitance unit and the net's index
factor = None
index = None
for line in lines:
    fields = line.split()
    if fields[:1] == ["*C_UNIT"]:
        factor = float(fields[1]) * units[fields[2].upper()]
    elif len(fields) == 2 and fields[0].startswith("*") and re.sub(r"\\(.)", r"\1", fields[1]) == net:
        index = fields[0]
        break
    elif fields[:1] == ["*D_NET"]:
        break
if factor is None or index is None:
    sys.exit(f"{source}: no capacitance unit or no net {net}")

start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]), None)
if start is None:
    sys.exit(f"{source}: {net} has no section")
end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))

couplings = []
inside = False
for number in range(start + 1, end):
    fields = lines[number].split()
    if fields[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
        inside = fields[0] == "*CAP"
    elif inside and len(fields) == 4:
        couplings.append(number)
present = sum(float(lines[number].split()[3]) for number in couplings) * factor
if present <= 0:
    sys.exit(f"{source}: {net} has no coupling to scale")

scale = wanted / present
for number in couplings:
    fields = lines[number].split()
    fields[3] = f"{float(fields[3]) * scale:.6g}"
    lines[number] = " ".join(fields) + "\n"
fields = lines[start].split()
fields[2] = f"{float(fields[2]) + (wanted - present) / factor:.6g}"
lines[start] = " ".join(fields) + "\n"

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"planted: {net} coupling {present:.3f} fF scaled to {wanted:.3f} fF in {target}")
