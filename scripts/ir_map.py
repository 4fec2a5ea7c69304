import argparse
import csv
import glob
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--limit-pct", type=float, default=1.6)
parser.add_argument("--width", type=int, default=400)
args = parser.parse_args()


def write_png(path, width, height, pixels):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# blue at no drop, through green and yellow, to red at the limit
def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


files = sorted(glob.glob(os.path.join(args.ir, "*.voltage.csv")))
if not files:
    sys.exit(f"no *.voltage.csv in {args.ir}")
os.makedirs(args.out, exist_ok=True)
limit = args.supply * args.limit_pct / 100.0

for path in files:
    net = os.path.basename(path)[: -len(".voltage.csv")]
    points = []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{path}:{number}: cannot read {row}")
    if not points:
        sys.exit(f"{path}: no voltages")

    # a ground net sits near 0 V, a supply near the supply
    nominal = args.supply if max(v for _, _, v in points) > args.supply / 2 else 0.0
    drops = [(x, y, abs(v - nominal)) for x, y, v in points]
    x_low = min(x for x, _, _ in drops)
    y_low = min(y for _, y, _ in drops)
    span = max(max(x for x, _, _ in drops) - x_low, max(y for _, y, _ in drops) - y_low, 1.0)
    scale = (args.width - 1) / span
    width = args.width
    height = round((max(y for _, y, _ in drops) - y_low) * scale) + 1

    # each pixel shows the worst drop among the pins within one pixel of it
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = round((x - x_low) * scale)
        row = height - 1 - round((y - y_low) * scale)
        for r in range(max(row - 1, 0), min(row + 2, height)):
            for c in range(max(column - 1, 0), min(column + 2, width)):
                if worst[r][c] is None or drop > worst[r][c]:
                    worst[r][c] = drop
    pixels = []
    for line in worst:
        pixels.append([channel for drop in line for channel in ((255, 255, 255) if drop is None else colour(drop / limit))])
    image = os.path.join(args.out, f"{net}.png")
    write_png(image, width, height, pixels)

    x, y, drop = max(drops, key=lambda entry: entry[2])
    print(f"{net}: worst drop {drop * 1e3:.2f} mV ({100 * drop / args.supply:.3f}% of {args.supply} V) at ({x:.1f}, {y:.1f}) um, "
          f"{len(drops)} pins, map {image} scaled 0 to {limit * 1e3:.1f} mV")
