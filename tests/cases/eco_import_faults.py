#!/usr/bin/env python3
"""Plants one changed gate in a netlist written as JSON by Yosys: the first AND2 of the translation cache's
compare becomes an OR2 of the same drive and threshold voltage. The import must then report a changed input."""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
cells = design["modules"]["safflower_its"]["cells"]
for name in sorted(cells):
    cell = cells[name]
    if cell["type"].startswith("AND2x2_ASAP7_75t_") and "u_tc" in cell.get("attributes", {}).get("src", "") + name:
        cell["type"] = cell["type"].replace("AND2x2", "OR2x2")
        print(f"planted: {name} is now {cell['type']}")
        break
else:
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"].startswith("AND2x2_ASAP7_75t_"):
            cell["type"] = cell["type"].replace("AND2x2", "OR2x2")
            print(f"planted: {name} is now {cell['type']}")
            break
    else:
        sys.exit("no AND2x2 cell to plant the fault in")
json.dump(design, open(target, "w"))
