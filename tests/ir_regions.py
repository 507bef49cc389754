#!/usr/bin/env python3
"""Worst static drop in each macro region, from the node voltages that sign-off's ir check writes.

A region is the bounding box of one unit's macros in one macro row, grown by 5 um so that it takes in the cells
of the pin channel. Every instance node of the rail that falls in the box counts, the macros' own nodes too.
The rest of the die is reported as one more row. A unit whose macros are missing from the DEF, a region that
holds no node, or an unreadable voltage file stops the script.
"""

import argparse
import csv
import pathlib
import re
import sys

VOLTS = 0.63
MARGIN_UM = 5.0
UNITS = [
    ("device-table cache", r"u_dtc\.u_macro\.u_macro"),
    ("message queue", r"u_ingress\.u_queue\.u_macro"),
    ("miss buffer", r"u_miss_buffer\.u_slots\.u_macro"),
    ("translation cache", r"u_tc\.gen_macro\\\[\d\\\]\.u_macro\.u_macro"),
    ("pending bank 0", r"gen_bank\\\[0\\\]\.u_bank\.macro\\\[\d\\\]\.u_update\.u_sram\.u_macro"),
    ("pending bank 1", r"gen_bank\\\[1\\\]\.u_bank\.macro\\\[\d\\\]\.u_update\.u_sram\.u_macro"),
    ("pending bank 2", r"gen_bank\\\[2\\\]\.u_bank\.macro\\\[\d\\\]\.u_update\.u_sram\.u_macro"),
    ("pending bank 3", r"gen_bank\\\[3\\\]\.u_bank\.macro\\\[\d\\\]\.u_update\.u_sram\.u_macro"),
]


def macro_sizes(platform):
    sizes = {}
    for name in ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46"):
        lef = pathlib.Path(platform) / "lef" / f"{name}.lef"
        size = re.search(rf"^MACRO\s+{name}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S | re.M)
        if not size:
            sys.exit(f"{lef}: no SIZE for {name}")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_boxes(def_path, sizes):
    text = pathlib.Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{def_path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    height = int(die.group(4)) / scale
    boxes = {}
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes[name] = (x0, y0, x0 + width, y0 + tall)
    if len(boxes) != 19:
        sys.exit(f"{def_path}: {len(boxes)} macros placed, expected 19")
    return boxes, height


def regions(boxes, height):
    result = []
    for label, pattern in UNITS:
        members = [box for name, box in boxes.items() if re.fullmatch(pattern, name)]
        if not members:
            sys.exit(f"no macro of the {label}")
        for row, test in (("north", lambda b: b[1] > height / 2), ("south", lambda b: b[1] <= height / 2)):
            row_boxes = [box for box in members if test(box)]
            if not row_boxes:
                continue
            box = (min(b[0] for b in row_boxes) - MARGIN_UM, min(b[1] for b in row_boxes) - MARGIN_UM,
                   max(b[2] for b in row_boxes) + MARGIN_UM, max(b[3] for b in row_boxes) + MARGIN_UM)
            both = len(row_boxes) < len(members)
            result.append((f"{label}, {row} row" if both else label, box))
    return result


def worst_drops(voltage_csv, rail, areas):
    worst = {label: None for label, _ in areas}
    worst["rest of the die"] = None
    counted = 0
    with open(voltage_csv, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"{voltage_csv}: unreadable row {row}")
            drop = VOLTS - volts if rail == "VDD" else volts
            label = "rest of the die"
            for name, box in areas:
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    label = name
                    break
            if worst[label] is None or drop > worst[label][0]:
                worst[label] = (drop, row["Instance"], x, y)
            counted += 1
    if counted == 0:
        sys.exit(f"{voltage_csv}: no node")
    for label, value in worst.items():
        if value is None:
            sys.exit(f"{voltage_csv}: no node in the region {label}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--platform", required=True, help="the kit's asap7 platform folder")
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    args = parser.parse_args()

    boxes, height = macro_boxes(args.def_path, macro_sizes(args.platform))
    areas = regions(boxes, height)
    print("| Region | Rail | Worst drop (mV) | Worst drop (% of 0.63 V) | Margin to 3% (points) | At (um) |")
    print("|---|---|---|---|---|---|")
    for rail in ("VDD", "VSS"):
        path = pathlib.Path(args.ir) / f"{rail}.voltage.csv"
        if not path.exists():
            sys.exit(f"{path}: missing")
        worst = worst_drops(path, rail, areas)
        for label, (drop, instance, x, y) in worst.items():
            percent = 100.0 * drop / VOLTS
            print(f"| {label} | {rail} | {1000 * drop:.2f} | {percent:.3f} | {3.0 - percent:.3f} | {x:.1f}, {y:.1f} |")


if __name__ == "__main__":
    main()
