import argparse
import base64
import csv
import os
import re
import struct
import sys
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="sign-off folder of the first grid")
parser.add_argument("--after", required=True, help="sign-off folder of the final grid")
parser.add_argument("--before-label", default="first grid")
parser.add_argument("--after-label", default="final grid")
parser.add_argument("--out", required=True)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--load", type=float, default=1.25)
parser.add_argument("--size", type=int, default=400)
args = parser.parse_args()

RAILS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
OVER = (200, 0, 200)


def png(width, height, pixels):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# blue at no drop, through green and yellow, to red at the limit, and magenta beyond it
def colour(share):
    if share > 1.0:
        return OVER
    share = max(share, 0.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_voltages(path):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    with handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{path}:{number}: cannot read {row}")
    if not points:
        sys.exit(f"{path}: no voltages")
    return points


# supply voltage, load power and feed points, from the script that sign-off ran
def read_run(folder, rail):
    script = os.path.join(folder, "ir", f"{rail}.tcl")
    log = os.path.join(folder, "ir", f"{rail}.log")
    try:
        text = open(script).read()
        log_text = open(log).read()
    except OSError as error:
        sys.exit(f"cannot read {error.filename}: {error.strerror}")
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    sources = re.search(r"set ::so::sources \[list (.*?)\]\n", text)
    total = re.search(r"Total power\s*:\s*([0-9.eE+-]+) W", log_text)
    if not (volts and watts and sources and total):
        sys.exit(f"cannot read the supply, load or feed points of {rail} from {script} and {log}")
    loads = {name.replace("\\", ""): float(value)
             for name, value in re.findall(r'"((?:[^"\\]|\\.)*)" "([0-9.eE+-]+)"', watts.group(1))}
    power = sum(loads.values())
    if abs(power - float(total.group(1))) > 0.01 * power:
        sys.exit(f"{script}: load of {power * 1e3:.1f} mW against {float(total.group(1)) * 1e3:.1f} mW in {log}")
    feeds = [tuple(int(value) for value in box)
             for box in re.findall(r'\[list "[A-Za-z0-9]+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))]
    return float(volts.group(1)), loads, feeds


def read_layout(folder, rail):
    path = os.path.join(folder, "layout", "final.odb")
    if not os.path.isfile(path):
        sys.exit(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    def box(shape):
        return tuple(value / microns for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    layout = {"die": box(block.getDieArea()), "macros": [], "pads": [], "rail pads": [], "microns": microns,
              "macro names": set()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            layout["macros"].append(box(inst.getBBox()))
            layout["macro names"].add(inst.getName().replace("\\", ""))
        elif master.getType().startswith("PAD") and master.getName().startswith("sg13g2_IOPad"):
            target = "rail pads" if master.getName() == RAILS[rail] else "pads"
            layout[target].append(box(inst.getBBox()))
    return layout


def drop_of(points, volts):
    nominal = volts if max(v for _, _, v in points) > volts / 2 else 0.0
    return [(x, y, abs(v - nominal)) for x, y, v in points]


def panel(x0, y0, layout, drops, run, label, scale, limit, supply, size):
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    rows = round(size * height / width)

    def column_of(x):
        return min(max(int((x - die[0]) / width * size), 0), size - 1)

    def row_of(y):
        return min(max(int((die[3] - y) / height * rows), 0), rows - 1)

    # worst drop in each pixel; an empty pixel takes the worst of its neighbours
    worst = [[None] * size for _ in range(rows)]
    for x, y, drop in drops:
        row, column = row_of(y), column_of(x)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    filled = [line[:] for line in worst]
    for row in range(rows):
        for column in range(size):
            if worst[row][column] is None:
                near = [worst[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                        for c in range(max(column - 1, 0), min(column + 2, size)) if worst[r][c] is not None]
                filled[row][column] = max(near) if near else None
    pixels = [[(235, 235, 235) if drop is None else colour(drop * scale / limit) for drop in line]
              for line in filled]

    def outline(box, rgb, fill=None):
        left, right = column_of(box[0]), column_of(box[2])
        upper, lower = row_of(box[3]), row_of(box[1])
        for row in range(upper, lower + 1):
            for column in range(left, right + 1):
                if row in (upper, lower) or column in (left, right):
                    pixels[row][column] = rgb
                elif fill is not None:
                    pixels[row][column] = fill

    outline(die, (0, 0, 0))
    for box in layout["macros"]:
        outline(box, (0, 0, 0))
    for box in layout["pads"]:
        outline(box, (90, 90, 90))
    for box in layout["rail pads"]:
        outline(box, (0, 0, 0), (0, 0, 0))
    microns = layout["microns"]
    for feed in run[2]:
        outline(tuple(value / microns for value in feed), (0, 0, 0), (255, 255, 255))

    x, y, drop = max(drops, key=lambda entry: entry[2])
    row, column = row_of(y), column_of(x)
    for offset in range(-9, 10):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < rows and 0 <= c < size:
                pixels[r][c] = (0, 0, 0)
    for r in range(max(row - 7, 0), min(row + 8, rows)):
        for c in range(max(column - 7, 0), min(column + 8, size)):
            if 36 <= (r - row) ** 2 + (c - column) ** 2 <= 49:
                pixels[r][c] = (0, 0, 0)

    image = base64.b64encode(png(size, rows, [[channel for rgb in line for channel in rgb] for line in pixels])).decode()
    drop *= scale
    power_mw = sum(run[1].values()) * 1e3 * scale
    lines = [f"{label}, {scale:.2f} x virus load, {power_mw:.1f} mW (estimate)",
             f"worst {drop * 1e3:.2f} mV ({100 * drop / supply:.2f}%) at ({x:.0f}, {y:.0f}) um"]
    out = [f'<g transform="translate({x0},{y0})">']
    for number, line in enumerate(lines):
        out.append(f'<text x="0" y="{14 + 15 * number}">{line}</text>')
    out.append(f'<image x="0" y="40" width="{size}" height="{rows}" style="image-rendering:pixelated" '
               f'href="data:image/png;base64,{image}"/>')
    out.append("</g>")
    return out, rows + 40, drop


os.makedirs(args.out, exist_ok=True)
failed = []
for rail in RAILS:
    # drops first, so that an unreadable row is reported before anything else
    states = []
    for folder, label in ((args.before, args.before_label), (args.after, args.after_label)):
        points = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
        run = read_run(folder, rail)
        layout = read_layout(folder, rail)
        macro_mw = sum(value for name, value in run[1].items() if name in layout["macro names"]) * 1e3
        states.append((folder, label, drop_of(points, run[0]), run, layout, macro_mw))

    supply = states[0][3][0]
    limit = supply * args.limit_pct / 100.0
    size = args.size
    body = []
    height = 0
    summary = []
    for row, (folder, label, drops, run, layout, macro_mw) in enumerate(states):
        for column, scale in enumerate((1.0, args.load)):
            items, panel_height, worst = panel(20 + column * (size + 70), 40 + row * (size + 80), layout, drops,
                                               run, label, scale, limit, supply, size)
            body.extend(items)
            height = max(height, 40 + row * (size + 80) + panel_height)
            power_mw = sum(run[1].values()) * 1e3 * scale
            summary.append(f"{rail} {label} ({folder}): {scale:.2f} x virus load, {power_mw:.1f} mW of which "
                           f"macros {macro_mw * scale:.1f} mW: worst drop {worst * 1e3:.2f} mV "
                           f"({100 * worst / supply:.3f}% of {supply} V)")
            if folder == args.after and scale == args.load and worst > limit:
                failed.append(f"{rail}: {worst * 1e3:.2f} mV at {scale:.2f} x the virus load, "
                              f"over {limit * 1e3:.1f} mV")

    # colour scale
    bar_top = height + 20
    bar = [f'<text x="20" y="{bar_top - 4}">static drop, one scale for all four maps; magenta over '
           f'{limit * 1e3:.1f} mV ({args.limit_pct:g}% of {supply} V)</text>']
    steps = 60
    for step in range(steps):
        red, green, blue = colour((step + 0.5) / steps)
        bar.append(f'<rect x="{20 + step * 10}" y="{bar_top}" width="10" height="14" fill="rgb({red},{green},{blue})"/>')
    bar.append(f'<rect x="{20 + steps * 10 + 6}" y="{bar_top}" width="14" height="14" fill="rgb{OVER}"/>')
    for tick in range(5):
        bar.append(f'<text x="{20 + tick * steps * 10 / 4 - 6:.0f}" y="{bar_top + 30}">'
                   f'{limit * 1e3 * tick / 4:.0f} mV</text>')
    notes = [f"Static drop is linear in the load current, so each {args.load:.2f} x map is the 1.00 x drop "
             f"multiplied by {args.load:.2f}.",
             "Outlined: die, macros and pad cells; black: this rail's supply pads; white: sign-off's feed "
             "points; circle: worst point.",
             "Estimate: the macros' share of the load comes from the SRAMs' typical-corner Liberty power."]
    for number, note in enumerate(notes):
        bar.append(f'<text x="20" y="{bar_top + 55 + 16 * number}">{note}</text>')
    total_height = bar_top + 55 + 16 * len(notes)
    total_width = 2 * size + 130
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_width}" height="{total_height}" '
           f'viewBox="0 0 {total_width} {total_height}">',
           '<rect width="100%" height="100%" fill="white"/>',
           '<style>text { font-family: DejaVu Sans, sans-serif; font-size: 12px }</style>',
           f'<text x="20" y="22" style="font-size:15px">{rail} static IR drop at the virus load</text>',
           *body, *bar, "</svg>"]
    image = os.path.join(args.out, f"ir_{rail.lower()}.svg")
    with open(image, "w") as stream:
        stream.write("\n".join(svg) + "\n")
    for line in summary:
        print(line)
    print(f"{rail}: maps in {image}")

if failed:
    for line in failed:
        print(f"IR MAPS FAIL: {line}")
    sys.exit(1)
print("IR MAPS PASS")
