#!/usr/bin/env python3
"""Worst setup and hold slack of each group of signal ports, read from sign-off's timing.

Usage: port_slacks.py SIGNOFF_FOLDER [MODE]

Reads timing/MODE/CORNER/sta.tsv under SIGNOFF_FOLDER (the folder that `signoff run` writes,
build/signoff/kokum_cp after `make signoff`) for the slow, typical and fast corners, and prints,
for each port group of Kokum-CP Integration Notes, section Port timing, the worst setup slack at
the slow corner and the worst hold slack over the three corners, with the corner. A slack line
names its endpoint and its startpoint; an input port is a startpoint and an output port an
endpoint. The script fails (exit 1) when a file is missing, a slack line cannot be read, or a
group has no setup or no hold slack at some corner: a port that sign-off did not time is not a
pass.
"""
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
GROUPS = [
    ("rx0_data[15:0], rx0_valid", re.compile(r"^rx0_(data\[\d+\]|valid)$")),
    ("rx1_data[15:0], rx1_valid", re.compile(r"^rx1_(data\[\d+\]|valid)$")),
    ("pair_stall", re.compile(r"^pair_stall$")),
    ("pair_data[15:0], pair_valid", re.compile(r"^pair_(data\[\d+\]|valid)$")),
]


def read(path):
    """Return {(group, kind): worst slack} for one sta.tsv."""
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: slack line not understood: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack not a number: {fields[4]}")
            for name in (fields[5], fields[6]):
                for group, pattern in GROUPS:
                    if pattern.match(name):
                        key = (group, fields[1])
                        if key not in worst or slack < worst[key]:
                            worst[key] = slack
    return worst


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    folder = argv[1]
    mode = argv[2] if len(argv) == 3 else "func"
    table = {}
    failed = False
    for corner in CORNERS:
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        try:
            table[corner] = read(path)
        except (OSError, ValueError) as error:
            print(f"PORT SLACKS FAIL: {error}")
            return 1
        for group, _ in GROUPS:
            for kind in ("max", "min"):
                if (group, kind) not in table[corner]:
                    print(f"PORT SLACKS FAIL: no {kind} slack for {group} at {corner} in {path}")
                    failed = True
    if failed:
        return 1
    print(f"mode {mode}; setup at {CORNERS[0]}, hold the worst of the three corners")
    print("group | worst setup slack (ns) | worst hold slack (ns) | hold corner")
    for group, _ in GROUPS:
        setup = table[CORNERS[0]][(group, "max")]
        hold_corner = min(CORNERS, key=lambda corner: table[corner][(group, "min")])
        hold = table[hold_corner][(group, "min")]
        print(f"{group} | {setup:.3f} | {hold:.3f} | {hold_corner}")
    print("PORT SLACKS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
