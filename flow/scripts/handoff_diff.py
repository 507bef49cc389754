"""Port timing of two hand-off builds compared: for each mode and corner, the change of every port's setup and
hold slack in the flat block's own timing (compare_MODE_CORNER_flat.csv, written by make handoff-compare)
from the first build to the second, over every case of transition and load. Used to state how the parity
ECO's port timing differs from the frozen block's (doc/integration.rst).

    python3 flow/scripts/handoff_diff.py BLOCK_HANDOFF_DIR ECO_HANDOFF_DIR

A missing file, an unread line, a port or case that one build has and the other lacks, or a slack that one
build times and the other does not, is an error: the script then exits 1.
"""
import csv
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FIELDS = ["port", "direction", "clock", "transition", "load", "setup_slack", "hold_slack"]


def read(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"handoff_diff: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            sys.exit(f"handoff_diff: {path}: header {header} is not {FIELDS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(FIELDS):
                sys.exit(f"handoff_diff: {path}:{number}: line not read: {row}")
            key = tuple(row[:5])
            if key in rows:
                sys.exit(f"handoff_diff: {path}:{number}: case {key} given twice")
            rows[key] = row[5:]
    if not rows:
        sys.exit(f"handoff_diff: {path}: no port")
    return rows


def slack(value, where):
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        sys.exit(f"handoff_diff: {where}: slack {value!r} not read")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1], sys.argv[2]
    errors = 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"compare_{mode}_{corner}_flat.csv"
            a, b = read(f"{first}/{name}"), read(f"{second}/{name}")
            if set(a) != set(b):
                only = sorted(set(a) ^ set(b))
                print(f"ERROR {mode} {corner}: {len(only)} cases in one build only, first {only[0]}")
                errors += 1
                continue
            for index, check in enumerate(("setup", "hold")):
                changes = []
                for key in sorted(a):
                    old, new = slack(a[key][index], f"{first}/{name}"), slack(b[key][index], f"{second}/{name}")
                    if (old is None) != (new is None):
                        print(f"ERROR {mode} {corner} {check}: {key[0]} at {key[3]} ps and {key[4]} fF is timed in "
                              f"one build only")
                        errors += 1
                    elif old is not None:
                        changes.append((new - old, key[0], key[1]))
                if not changes:
                    print(f"ERROR {mode} {corner} {check}: no timed port")
                    errors += 1
                    continue
                for direction in ("input", "output"):
                    own = [change for change in changes if change[2] == direction]
                    if not own:
                        continue
                    low, high = min(own), max(own)
                    print(f"diff {mode} {corner} {direction} {check}: {len(own)} cases, slack change from "
                          f"{low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]})")
    if errors:
        print(f"handoff_diff: {errors} errors")
        sys.exit(1)
    print("handoff_diff: every port and case compared")


if __name__ == "__main__":
    main()
