"""The ECO's clock arrival shift by part of the clk tree: the block's parasitics put back on the port net, the
tree's root net, its trunk nets and its leaf nets in turn, each step timed again.

    python3 flow/scripts/clock_probe.py merge --block DIR --block-spef FILE --eco DIR --eco-spef FILE --out DIR
    python3 flow/scripts/clock_probe.py table --block DIR --eco DIR --out DIR

DIR holds tree_SS.csv and arrivals_SS.csv from flow/scripts/clock_arrival.tcl. merge writes step_N/SS.spef and
steps.csv into --out, and table reads the sessions timed in --out/step_N.
"""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_spef import Spef, SpefError, plain  # noqa: E402

STEPS = ("port", "root", "trunk", "leaf")
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
# pins that the block's section lacks are tied to the net's driver with 1 ohm, and pins that the ECO's section
# lacks become internal nodes numbered from here
DROPPED_NODE = 900000


def fail(message):
    sys.exit(f"clock_probe: {message}")


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no line")
    return rows


def step_nets(tree, clock, root):
    nets = {step: [] for step in STEPS}
    for row in tree:
        if row["clock"] != clock:
            continue
        if row["net"] == root:
            nets["root"].append(row["net"])
        else:
            nets[row["role"]].append(row["net"])
    for step in STEPS:
        if not nets[step]:
            fail(f"the {clock} tree has no {step} net")
    return nets


class Transplant:
    """The block's section of one net rewritten in the ECO's name map, with its pins made the ECO's."""

    def __init__(self, block, eco, resistance):
        self.block = block
        self.eco = eco
        self.resistance = resistance
        self.tied = self.dropped = self.grounded = 0

    def remap(self, token):
        """The ECO's name of a node of the block, or None where the ECO has no such net or instance."""
        if not token.startswith("*"):
            return token
        head, separator, tail = token.partition(":")
        raw = self.block.names.get(head)
        if raw is None:
            raise SpefError(f"{self.block.path}: {token} is not in the name map")
        index = self.eco.indices.get(plain(raw))
        return None if index is None else index + separator + tail

    @staticmethod
    def parts(lines):
        part = None
        found = {"*CONN": [], "*CAP": [], "*RES": []}
        for line in lines[1:]:
            fields = line.split()
            if not fields or fields[0] == "*END":
                continue
            if fields[0] in found:
                part = fields[0]
                continue
            found[part].append(fields)
        return found

    def section(self, net):
        index = self.eco.tokens[net]
        own = self.block.tokens[net]
        found = self.parts(self.block.sections[net])
        eco_pins = {fields[1]: fields for fields in self.parts(self.eco.sections[net])["*CONN"]
                    if fields[0] in ("*I", "*P")}
        pins = {fields[1]: self.remap(fields[1]) for fields in found["*CONN"] if fields[0] in ("*I", "*P")}

        # pins of the block that the ECO's net no longer has become internal nodes
        renamed = {}
        for number, pin in enumerate(sorted(pin for pin, mapped in pins.items() if mapped not in eco_pins),
                                     DROPPED_NODE):
            renamed[pin] = f"{index}:{number}"
        self.dropped += len(renamed)

        def mine(token):
            return token in pins or token.split(":")[0] == own

        def node(token):
            if token in renamed:
                return renamed[token]
            mapped = self.remap(token)
            if mapped is None:
                raise SpefError(f"{net}: node {token} of the block has no name in the ECO")
            return mapped

        connections = [[fields[0], node(fields[1])] + fields[2:] for fields in found["*CONN"]
                       if fields[1] not in renamed]
        capacitors = []
        for fields in found["*CAP"]:
            if len(fields) == 4 and not (mine(fields[1]) and mine(fields[2])):
                # timing grounds a coupling capacitor at the net's own node anyway, so one to a net or pin that the
                # ECO removed is written as a ground capacitor
                near, far = fields[1:3] if mine(fields[1]) else fields[2:0:-1]
                if self.remap(far) is None:
                    capacitors.append([node(near), fields[3]])
                    self.grounded += 1
                    continue
                capacitors.append([node(fields[1]) if fields[1] == near else self.remap(fields[1]),
                                   node(fields[2]) if fields[2] == near else self.remap(fields[2]), fields[3]])
            else:
                capacitors.append([node(token) for token in fields[1:-1]] + [fields[-1]])
        resistors = [[node(token) for token in fields[1:-1]] + [fields[-1]] for fields in found["*RES"]]

        drivers = [fields[1] for fields in connections
                   if (fields[0], fields[2]) in (("*I", "O"), ("*P", "I"), ("*I", "B"), ("*P", "B"))]
        if len(drivers) != 1:
            raise SpefError(f"{net}: the block's section has the drivers {drivers} on the ECO's net")

        # pins that the ECO added hang on the driver
        present = {fields[1] for fields in connections}
        for pin in sorted(set(eco_pins) - present):
            connections.append(eco_pins[pin])
            resistors.append([drivers[0], pin, f"{1.0 / self.resistance:g}"])
            self.tied += 1

        lines = [f"*D_NET {index} {self.block.sections[net][0].split()[2]}", "*CONN"]
        lines += [" ".join(fields) for fields in connections]
        lines.append("*CAP")
        lines += [" ".join([str(number)] + fields) for number, fields in enumerate(capacitors, 1)]
        lines.append("*RES")
        lines += [" ".join([str(number)] + fields) for number, fields in enumerate(resistors, 1)]
        lines.append("*END")
        return "\n".join(lines) + "\n"


def write_merged(eco, path, sections):
    """The ECO's file with the given sections in place of its own."""
    replaced = {eco.tokens[net]: text for net, text in sections.items()}
    written = set()
    skipping = False
    with open(eco.path) as source, open(path, "w") as target:
        for line in source:
            keyword = line.split()[:1]
            if keyword == ["*D_NET"] and line.split()[1] in replaced:
                target.write(replaced[line.split()[1]])
                written.add(line.split()[1])
                skipping = True
            elif skipping:
                skipping = keyword != ["*END"]
            else:
                target.write(line)
    if written != set(replaced):
        raise SpefError(f"{eco.path}: {len(set(replaced) - written)} sections not found on the second pass")


def coupling_listing(spef, nets):
    """How the file lists the coupling capacitors of the given nets: in the net's own section, in the other net's
    section, or in both."""
    nets = set(nets)
    owner = {}
    for net in nets:
        for node in spef.nodes(net):
            owner[node] = net
    listings = collections.defaultdict(list)
    for net in nets:
        for fields in Transplant.parts(spef.sections[net])["*CAP"]:
            if len(fields) == 4:
                listings[frozenset(fields[1:3])].append((net, float(fields[3])))

    def other(net, fields):
        if net not in nets and (fields[1] in owner or fields[2] in owner):
            listings[frozenset(fields[1:3])].append((net, float(fields[3])))

    Spef(spef.path, (), other)
    own = both = differ = elsewhere = 0
    for entries in listings.values():
        if not any(entry[0] in nets for entry in entries):
            elsewhere += 1
            continue
        own += 1
        if len(entries) >= 2:
            both += 1
            if abs(entries[0][1] - entries[1][1]) > 1e-6 * max(abs(entries[0][1]), 1e-12):
                differ += 1
    return own, both, differ, elsewhere


def merge(options):
    block_tree = read_rows(f"{options.block}/tree_SS.csv")
    eco_tree = read_rows(f"{options.eco}/tree_SS.csv")
    block_steps = step_nets(block_tree, options.clock, options.root)
    eco_steps = step_nets(eco_tree, options.clock, options.root)
    every = sorted({row["net"] for row in block_tree + eco_tree if row["clock"] == options.clock})
    try:
        block = Spef(options.block_spef, every)
        eco = Spef(options.eco_spef, every)
        if block.units != eco.units:
            fail(f"units differ: block {block.units}, ECO {eco.units}")
        fields = eco.units["*R_UNIT"].split()
        resistance = float(fields[0]) * RESISTANCE_UNITS[fields[1].upper()]

        # how the file lists coupling, and how timing took it: a section's total holds its coupling at full value
        listing = []
        for side, spef, tree in (("block", block, block_tree), ("ECO", eco, eco_tree)):
            nets = sorted(spef.sections)
            own, both, differ, elsewhere = coupling_listing(spef, nets)
            listing.append(f"{side}: {own} coupling capacitors on the {len(nets)} {options.clock} tree nets, {both} "
                           f"listed in both nets' sections ({differ} with differing values), {own - both} in the "
                           f"tree net's section alone, {elsewhere} in another net's section alone")
            rows = [row for row in tree if row["clock"] == options.clock]
            equal = 0
            for row in rows:
                seen, total = float(row["wire_ff"]), spef.capacitance(row["net"])[0]
                equal += abs(seen - total) <= 0.01 + 0.001 * total
            coupling = sum(spef.capacitance(row["net"])[2] for row in rows)
            listing.append(f"{side}: timing's wire capacitance equals the section's ground and coupling capacitance "
                           f"added at full value on {equal} of {len(rows)} nets ({coupling:.1f} fF of coupling in all)")

        transplant = Transplant(block, eco, resistance)
        sections = {}
        rows = []
        for number, step in enumerate(STEPS, 1):
            nets = [net for net in eco_steps[step] if net in block.sections and net in eco.sections]
            only = sorted(set(eco_steps[step]) - set(nets))
            tied, dropped, grounded = transplant.tied, transplant.dropped, transplant.grounded
            for net in nets:
                sections[net] = transplant.section(net)
            os.makedirs(f"{options.out}/step_{number}", exist_ok=True)
            path = f"{options.out}/step_{number}/SS.spef"
            write_merged(eco, path, sections)

            # the merged file must give each restored net the block's capacitance and keep every other net
            merged = Spef(path, list(sections))
            if merged.nets != eco.nets:
                fail(f"{path}: {merged.nets} nets, the ECO's file has {eco.nets}")
            for net in sections:
                if abs(merged.capacitance(net)[0] - block.capacitance(net)[0]) > 1e-3:
                    fail(f"{path}: {net} does not carry the block's capacitance")
            rows.append({"step": number, "name": step, "nets": len(nets), "restored": len(sections),
                         "eco_only": len(only), "block_only": len(set(block_steps[step]) - set(eco_steps[step])),
                         "pins_tied": transplant.tied - tied, "pins_dropped": transplant.dropped - dropped,
                         "couplings_grounded": transplant.grounded - grounded})
            print(f"clock_probe: step {number} {step}: {len(nets)} nets restored, {len(only)} only in the ECO, "
                  f"{transplant.tied - tied} pins tied, {transplant.dropped - dropped} dropped, "
                  f"{transplant.grounded - grounded} couplings to removed nets grounded")
    except SpefError as error:
        fail(str(error))

    with open(f"{options.out}/steps.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    with open(f"{options.out}/coupling_listing.txt", "w") as handle:
        handle.write("\n".join(listing) + "\n")
    for line in listing:
        print(f"clock_probe: coupling listing, {line}")


def arrivals(path, clock):
    rows = {row["pin"]: float(row["late_rise_ps"]) for row in read_rows(path)
            if row["clock"] == clock and row["kind"] == "register"}
    if not rows:
        fail(f"{path}: no {clock} register")
    return rows


def table(options):
    block = arrivals(f"{options.block}/arrivals_SS.csv", options.clock)
    eco = arrivals(f"{options.eco}/arrivals_SS.csv", options.clock)
    steps = read_rows(f"{options.out}/steps.csv")
    timed = [arrivals(f"{options.out}/step_{row['step']}/arrivals_SS.csv", options.clock) for row in steps]
    pins = sorted(set(block) & set(eco))
    for index, step in enumerate(timed):
        if set(step) != set(eco):
            fail(f"step {index + 1} times other registers than the ECO")
    with open(f"{options.eco}/launch_SS.txt") as handle:
        launch = handle.read().strip()
    if launch not in block or launch not in eco:
        fail(f"the launch register {launch} is not a {options.clock} register of both databases")

    # each step against the block: the shift left after it, what it took off and its share of the ECO's shift
    shift = sum(eco[pin] - block[pin] for pin in pins) / len(pins)
    launch_shift = eco[launch] - block[launch]
    rows = [{"step": "ECO", "nets": 0, "mean_ps": shift, "max_ps": max(eco[pin] - block[pin] for pin in pins),
             "mean_taken_ps": None, "share": None, "launch_ps": launch_shift, "launch_taken_ps": None,
             "launch_share": None}]
    for row, step in zip(steps, timed):
        mean = sum(step[pin] - block[pin] for pin in pins) / len(pins)
        own = step[launch] - block[launch]
        taken = rows[-1]["mean_ps"] - mean
        launch_taken = rows[-1]["launch_ps"] - own
        rows.append({"step": f"+ {row['name']}", "nets": int(row["restored"]), "mean_ps": mean,
                     "max_ps": max(step[pin] - block[pin] for pin in pins), "mean_taken_ps": taken,
                     "share": taken / shift if shift else None, "launch_ps": own, "launch_taken_ps": launch_taken,
                     "launch_share": launch_taken / launch_shift if launch_shift else None})

    with open(f"{options.out}/probe.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, list(rows[0]), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value
                             for key, value in row.items()})
    print(f"clock_probe: late rise clock arrival at SS of {len(pins)} {options.clock} registers against the block, "
          f"and of the launch register {launch}")
    print(f"{'step':<9} {'nets':>5} {'mean ps':>8} {'max ps':>7} {'taken':>6} {'share':>6} "
          f"{'launch ps':>10} {'taken':>6} {'share':>6}")
    for row in rows:
        cells = ["" if row[key] is None else f"{row[key]:.1f}" for key in ("mean_taken_ps", "launch_taken_ps")]
        shares = ["" if row[key] is None else f"{row[key]:.0%}" for key in ("share", "launch_share")]
        print(f"{row['step']:<9} {row['nets']:>5} {row['mean_ps']:>8.1f} {row['max_ps']:>7.1f} {cells[0]:>6} "
              f"{shares[0]:>6} {row['launch_ps']:>10.1f} {cells[1]:>6} {shares[1]:>6}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("action", choices=("merge", "table"))
    parser.add_argument("--block", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-spef")
    parser.add_argument("--eco-spef")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--root", default="clknet_0_clk_regs")
    options = parser.parse_args()
    if options.action == "merge":
        if not options.block_spef or not options.eco_spef:
            fail("merge needs --block-spef and --eco-spef")
        merge(options)
    else:
        table(options)


if __name__ == "__main__":
    main()
