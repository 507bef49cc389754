#!/usr/bin/env python3
"""Rewrite the file lists of a copied design.json so that they name the copy, from the project root."""

import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/")
design = json.loads(path.read_text())


def moved(name):
    if not (pathlib.Path(prefix) / name).exists():
        sys.exit(f"{path}: {name} is not in {prefix}")
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
