import argparse
import collections
import glob
import os
import re
import sys

import pya

# pin edge of each DEF orientation; the kit's macros have their pins south
PIN_EDGE = {"N": "south", "FS": "north", "S": "north", "FN": "south", "W": "east", "E": "west",
            "FW": "west", "FE": "east"}
# window markers of the density rules cover whole areas, not edges
AREA_MARKER = 100.0


def fail(message):
    sys.exit(f"drc_macro_edges: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {error.filename}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_placement(path, masters):
    # components of the given masters: name, master, lower left and orientation
    placed = []
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(path) as handle:
            for line in handle:
                if units is None:
                    match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    if match:
                        units = int(match.group(1))
                    continue
                match = pattern.match(line)
                if match and masters(match.group(2)):
                    name, master, x, y, orient = match.groups()
                    placed.append((name, master, int(x) / units, int(y) / units, orient))
    except OSError as error:
        fail(f"cannot read {error.filename}")
    if units is None:
        fail(f"no UNITS line in {path}")
    return placed


def outline(sizes, master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_bands(box, margin):
    x1, y1, x2, y2 = box
    return {
        "south": (x1 - margin, y1 - margin, x2 + margin, y1 + margin),
        "north": (x1 - margin, y2 - margin, x2 + margin, y2 + margin),
        "west": (x1 - margin, y1 - margin, x1 + margin, y2 + margin),
        "east": (x2 - margin, y1 - margin, x2 + margin, y2 + margin),
    }


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def placements(database, cell_id, box, depth=0):
    # a marker of a deep run sits in its cell's frame, once for every placement of that cell
    cell = database.cell_by_id(cell_id)
    if cell is None or cell.name() == database.top_cell_name or depth > 64:
        return [box]
    found = []
    for reference in cell.each_reference():
        found += placements(database, reference.parent_cell_id, box.transformed(reference.trans), depth + 1)
    return found or [box]


def read_markers(paths):
    markers = []
    for path in paths:
        database = pya.ReportDatabase("")
        try:
            database.load(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).path().replace("'", "")
            box = pya.DBox()
            for value in item.each_value():
                if value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_box():
                    box += value.box()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_edge():
                    box += value.edge().bbox()
                elif value.is_path():
                    box += value.path().bbox()
                elif not value.is_string():
                    fail(f"{path}: unreadable marker of {rule}")
            if box.empty():
                fail(f"{path}: marker of {rule} without a shape")
            for placed in placements(database, item.cell_id(), box):
                markers.append((rule, (placed.left, placed.bottom, placed.right, placed.top)))
    return markers


def table(title, rows):
    print(title)
    width = max((len(label) for label, _ in rows), default=0)
    for label, counts in rows:
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"  {label:<{width}} {sum(counts.values()):>6}  {text}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lyrdb", action="append", help="report databases (default: every .lyrdb in --drc-dir)")
    parser.add_argument("--drc-dir", default="build/signoff/kokum_cp/drc")
    parser.add_argument("--margin", type=float, default=5.0)
    args = parser.parse_args()

    paths = args.lyrdb or sorted(glob.glob(os.path.join(args.drc_dir, "*.lyrdb")))
    if not paths:
        fail(f"no report database in {args.drc_dir}")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no report database {path}")
    sizes = read_sizes(args.lef)
    macros = read_placement(args.def_file, lambda master: master.startswith("RM_IHPSG13_"))
    pads = read_placement(args.def_file, lambda master: master.startswith("bondpad_"))
    if not macros:
        fail(f"no SRAM macro in {args.def_file}")
    markers = read_markers(paths)
    area = [m for m in markers if m[1][2] - m[1][0] > AREA_MARKER and m[1][3] - m[1][1] > AREA_MARKER]
    edge = [m for m in markers if m not in area]

    rows = []
    for name, master, x, y, orient in sorted(macros, key=lambda m: (m[3], m[2])):
        box = outline(sizes, master, x, y, orient)
        for side, band in edge_bands(box, args.margin).items():
            counts = collections.Counter(rule for rule, marker in edge if touches(marker, band))
            pins = " (pins)" if PIN_EDGE.get(orient) == side else ""
            rows.append((f"{name} {side}{pins}", counts))
    table(f"markers within {args.margin:g} um of each macro edge", rows)

    rows = []
    totals = collections.Counter()
    for name, master, x, y, orient in sorted(pads):
        x1, y1, x2, y2 = outline(sizes, master, x, y, orient)
        band = (x1 - args.margin, y1 - args.margin, x2 + args.margin, y2 + args.margin)
        counts = collections.Counter(rule for rule, marker in edge if touches(marker, band))
        totals.update(counts)
        rows.append((name, counts))
    table(f"markers within {args.margin:g} um of each bond pad", rows)
    table("all bond pads", [(f"{len(pads)} pads", totals)])
    print(f"{len(markers)} markers read from {len(paths)} databases, {len(area)} of them area windows left out")


main()
