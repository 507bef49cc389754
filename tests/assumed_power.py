#!/usr/bin/env python3
"""Write a sign-off configuration whose macros draw only the specification's assumed power.

The fakeram Liberty views carry internal and leakage power of their own, and sign-off adds the configured
macro_mw to each instance on top of it. The copies written here keep every timing group and drop the power
groups, so that the macros count exactly the assumed 1.8 mW and 0.6 mW. Generated into the build folder at run
time; nothing here is committed output.
"""

import argparse
import pathlib
import re
import sys

MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46"]


def strip_power(text, name):
    lines = text.split("\n")
    kept = []
    depth = 0
    removed = 0
    for line in lines:
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
            depth = line.count("{") - line.count("}")
            removed += 1
            continue
        kept.append(line)
    if depth:
        sys.exit(f"{name}: unbalanced internal_power group")
    if removed == 0:
        sys.exit(f"{name}: no internal_power group found")
    result, leakage = re.subn(r"(\n\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+\s*;", r"\g<1>0;", "\n".join(kept))
    if leakage != 1:
        sys.exit(f"{name}: expected one cell_leakage_power, found {leakage}")
    return result, removed


def write_config(source, out, keep_power):
    text = source.read_text()
    for macro in MACROS:
        block = re.search(rf'\[\[macro\]\]\nname = "{macro}"\nmodel = \[[^\]\n]*\]\n', text)
        if not block:
            sys.exit(f"{source}: no [[macro]] entry for {macro} in the expected form")
        lib = out / f"{macro}.lib"
        text = text.replace(block.group(0), block.group(0) + f'lib = {{ typical = "{lib}" }}\n')
    label = "liberty-power" if keep_power else "assumed-power"
    top = text[:text.index("\n[")]
    if re.search(r"^name\s*=", top, re.M):
        sys.exit(f"{source}: has its own name, which the copy would repeat")
    text = f'name = "safflower_its-{label}"\n' + text
    (out / "safflower_its.toml").write_text(text)


def judge(path):
    """The drop items of the run decide. The run's own verdict also counts the rows of signoff/pending, which
    name these items for the kit's views and fail here once the drop is met."""
    import json
    report = json.load(open(path))
    checks = report.get("checks", {})
    failed = False
    for check in ("power", "ir"):
        if check not in checks:
            sys.exit(f"{path}: no {check} check in the report")
    items = {item["name"]: item for item in checks["ir"]["items"]}
    for name in ("drop/VDD", "drop/VSS"):
        if name not in items:
            sys.exit(f"{path}: no ir item {name}")
        print(f"ir {name}: {items[name]['status']}, {items[name]['text']}")
        failed |= items[name]["status"] != "pass"
    if checks["power"]["status"] != "pass":
        print(f"power: {checks['power']['status']}")
        failed = True
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if figure not in figures:
            sys.exit(f"{path}: no figure {figure}")
        print(f"{figure}: {figures[figure]:.1f}")
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--judge":
        judge(sys.argv[2])
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's asap7 platform folder")
    parser.add_argument("--config", default="signoff/safflower_its.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-power", action="store_true",
                        help="copy the views unchanged, as a bad input that the check must fail on")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        view = pathlib.Path(args.platform) / "lib" / "NLDM" / f"{macro}.lib"
        text = view.read_text()
        if args.keep_power:
            removed = 0
        else:
            text, removed = strip_power(text, view)
        (out / f"{macro}.lib").write_text(text)
        print(f"{macro}: {removed} internal_power groups removed, leakage {'kept' if args.keep_power else 'set to 0'}")
    write_config(pathlib.Path(args.config), out, args.keep_power)
    print(f"wrote {out / 'safflower_its.toml'}")


if __name__ == "__main__":
    main()
