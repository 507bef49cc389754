"""Clock arrival at every register and macro clock pin, and coupling on every clock net, of a block and its ECO.

    python3 flow/scripts/clock_compare.py --block DIR --block-parasitics DIR --eco DIR --eco-parasitics DIR --out DIR

DIR holds arrivals_CORNER.csv and tree_CORNER.csv from flow/scripts/clock_arrival.tcl; the parasitics folders
hold CORNER.spef. The script exits 1 on any target miss and on any file or line that it cannot read.
"""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_spef import Spef, SpefError  # noqa: E402

ARRIVAL_FIELDS = ["clock", "pin", "kind", "cell", "late_rise_ps", "early_rise_ps"]
TREE_FIELDS = ["clock", "net", "role", "depth", "driver", "sinks", "buffers", "wire_ff"]


def fail(message):
    sys.exit(f"clock_compare: {message}")


def read_table(path, fields, key):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(str(error))
    rows = {}
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != fields:
            fail(f"{path}: header {header} is not {fields}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(fields):
                fail(f"{path}:{number}: line not read: {row}")
            entry = dict(zip(fields, row))
            name = tuple(entry[field] for field in key)
            if name in rows:
                fail(f"{path}:{number}: {name} given twice")
            rows[name] = entry
    if not rows:
        fail(f"{path}: no line")
    return rows


def number(entry, field, path):
    try:
        return float(entry[field])
    except ValueError:
        fail(f"{path}: {field} {entry[field]!r} not read")


def compare_arrivals(corner, clocks, block_dir, eco_dir, limit, table):
    block_path = f"{block_dir}/arrivals_{corner}.csv"
    eco_path = f"{eco_dir}/arrivals_{corner}.csv"
    block = read_table(block_path, ARRIVAL_FIELDS, ("pin",))
    eco = read_table(eco_path, ARRIVAL_FIELDS, ("pin",))
    changes = []
    added = removed = misses = 0
    for pin in sorted(set(block) | set(eco)):
        old, new = block.get(pin), eco.get(pin)
        row = {"corner": corner, "pin": pin[0]}
        if old is None:
            row.update(clock=new["clock"], kind=new["kind"], status="added", eco_late_ps=new["late_rise_ps"],
                       eco_early_ps=new["early_rise_ps"], verdict="")
            added += 1
        elif new is None:
            row.update(clock=old["clock"], kind=old["kind"], status="removed", block_late_ps=old["late_rise_ps"],
                       block_early_ps=old["early_rise_ps"], verdict="")
            removed += 1
        else:
            if old["clock"] != new["clock"]:
                fail(f"{corner}: {pin[0]} is on {old['clock']} in the block and on {new['clock']} in the ECO")
            late = number(new, "late_rise_ps", eco_path) - number(old, "late_rise_ps", block_path)
            early = number(new, "early_rise_ps", eco_path) - number(old, "early_rise_ps", block_path)
            miss = abs(late) > limit or abs(early) > limit
            misses += miss
            changes.append((late, early, pin[0], old["clock"]))
            row.update(clock=old["clock"], kind=old["kind"], status="compared",
                       block_late_ps=old["late_rise_ps"], eco_late_ps=new["late_rise_ps"], late_change_ps=f"{late:.3f}",
                       block_early_ps=old["early_rise_ps"], eco_early_ps=new["early_rise_ps"],
                       early_change_ps=f"{early:.3f}", verdict="miss" if miss else "ok")
        table.append(row)
    for clock in clocks:
        if not any(change[3] == clock for change in changes):
            fail(f"{corner}: no {clock} pin in both databases")

    lines = [f"{corner} arrival: {len(changes)} clock pins compared, {added} added, {removed} removed, "
             f"{misses} moved more than {limit:g} ps"]
    for clock in sorted({change[3] for change in changes}):
        own = [change for change in changes if change[3] == clock]
        for index, name in ((0, "late"), (1, "early")):
            worst = max(own, key=lambda change: abs(change[index]))
            mean = sum(change[index] for change in own) / len(own)
            lines.append(f"{corner} arrival {clock} {name} rise: {len(own)} pins, mean {mean:+.1f} ps, "
                         f"worst {worst[index]:+.1f} ps at {worst[2]}")
    return misses, lines


def compare_nets(corner, clocks, block_dir, eco_dir, block_spef, eco_spef, share, floor, table):
    block = read_table(f"{block_dir}/tree_{corner}.csv", TREE_FIELDS, ("net",))
    eco = read_table(f"{eco_dir}/tree_{corner}.csv", TREE_FIELDS, ("net",))
    parasitics = {}
    for side, path, nets in (("block", block_spef, block), ("ECO", eco_spef, eco)):
        names = [net[0] for net in nets]
        try:
            spef = Spef(path, names)
            missing = sorted(set(names) - set(spef.sections))
            if missing:
                fail(f"{path}: {len(missing)} clock nets of the {side} have no section, first {missing[0]}")
            parasitics[side] = {name: spef.capacitance(name) for name in names}
        except SpefError as error:
            fail(str(error))

        # timing grounds each coupling capacitor at full value, so its wire capacitance is the section's total
        for name, entry in nets.items():
            seen = number(entry, "wire_ff", f"{side} tree_{corner}.csv")
            total = parasitics[side][name[0]][0]
            if abs(seen - total) > 0.01 + 0.001 * total:
                fail(f"{corner}: timing saw {seen:.3f} fF of wire on {side} net {name[0]}, its section in {path} "
                     f"gives {total:.3f} fF")

    changes = []
    misses = 0
    for net in sorted(set(block) | set(eco)):
        old, new = block.get(net), eco.get(net)
        entry = new or old
        row = {"corner": corner, "clock": entry["clock"], "net": net[0], "role": entry["role"]}
        if old is None:
            total, _, coupling = parasitics["ECO"][net[0]]
            row.update(status="added", eco_coupling_ff=f"{coupling:.3f}", eco_total_ff=f"{total:.3f}", verdict="")
        elif new is None:
            total, _, coupling = parasitics["block"][net[0]]
            row.update(status="removed", block_coupling_ff=f"{coupling:.3f}", block_total_ff=f"{total:.3f}", verdict="")
        else:
            old_total, _, old_coupling = parasitics["block"][net[0]]
            new_total, _, new_coupling = parasitics["ECO"][net[0]]
            change = new_coupling - old_coupling
            limit = max(share * old_coupling, floor)
            miss = abs(change) > limit
            misses += miss
            changes.append((change, net[0], old_coupling, new_coupling, limit, entry["role"], entry["clock"]))
            row.update(status="compared", block_coupling_ff=f"{old_coupling:.3f}",
                       eco_coupling_ff=f"{new_coupling:.3f}", coupling_change_ff=f"{change:.3f}",
                       limit_ff=f"{limit:.3f}", block_total_ff=f"{old_total:.3f}", eco_total_ff=f"{new_total:.3f}",
                       verdict="miss" if miss else "ok")
        table.append(row)
    for clock in clocks:
        if not any(change[6] == clock for change in changes):
            fail(f"{corner}: no {clock} net in both databases")

    added = sum(1 for net in eco if net not in block)
    removed = sum(1 for net in block if net not in eco)
    lines = [f"{corner} coupling: {len(changes)} clock nets compared, {added} added, {removed} removed, "
             f"{misses} outside {share:.0%} or {floor:g} fF"]
    for role in ("port", "trunk", "leaf"):
        own = [change for change in changes if change[5] == role]
        if own:
            worst = max(own, key=lambda change: abs(change[0]))
            lines.append(f"{corner} coupling {role}: {len(own)} nets, worst {worst[0]:+.2f} fF on {worst[1]} "
                         f"({worst[2]:.2f} to {worst[3]:.2f} fF, limit {worst[4]:.2f} fF)")
    over = sorted((change for change in changes if abs(change[0]) > change[4]), key=lambda change: -abs(change[0]))
    for change in over[:10]:
        lines.append(f"{corner} coupling miss: {change[1]} {change[2]:.2f} to {change[3]:.2f} fF "
                     f"({change[0]:+.2f} fF, limit {change[4]:.2f} fF)")
    if len(over) > 10:
        lines.append(f"{corner} coupling miss: {len(over) - 10} more nets in nets.csv")
    return misses, lines


def write_table(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, restval="", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-parasitics", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--eco-parasitics", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--arrival-ps", type=float, default=5.0)
    parser.add_argument("--coupling-share", type=float, default=0.10)
    parser.add_argument("--coupling-ff", type=float, default=0.5)
    options = parser.parse_args()

    arrivals, nets, summary = [], [], []
    misses = 0
    for corner in options.corners:
        count, lines = compare_arrivals(corner, options.clocks, options.block, options.eco, options.arrival_ps,
                                        arrivals)
        misses += count
        summary += lines
        count, lines = compare_nets(corner, options.clocks, options.block, options.eco,
                                    f"{options.block_parasitics}/{corner}.spef",
                                    f"{options.eco_parasitics}/{corner}.spef",
                                    options.coupling_share, options.coupling_ff, nets)
        misses += count
        summary += lines

    os.makedirs(options.out, exist_ok=True)
    write_table(f"{options.out}/arrivals.csv",
                ["corner", "clock", "pin", "kind", "status", "block_late_ps", "eco_late_ps", "late_change_ps",
                 "block_early_ps", "eco_early_ps", "early_change_ps", "verdict"], arrivals)
    write_table(f"{options.out}/nets.csv",
                ["corner", "clock", "net", "role", "status", "block_coupling_ff", "eco_coupling_ff",
                 "coupling_change_ff", "limit_ff", "block_total_ff", "eco_total_ff", "verdict"], nets)
    summary.append(f"clock_compare: {misses} misses" if misses else "clock_compare: every target met")
    with open(f"{options.out}/summary.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(f"clock_compare {line}" if not line.startswith("clock_compare") else line for line in summary))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
