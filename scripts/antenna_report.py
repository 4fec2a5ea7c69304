import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.report}: {error}")
if root.tag != "report-database" or root.find("items") is None:
    fail(f"{args.report} is not a marker database")

# one entry for each gate, with its highest cumulative ratio
gates = {}
for item in root.find("items").iter("item"):
    category = item.findtext("category", "").strip("'")
    polygon = None
    ratios = {}
    for value in item.find("values").iter("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
            continue
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if not match:
            fail(f"unread value '{text}' in {category}")
        ratios[match.group(1)] = float(match.group(2))
    if polygon is None:
        fail(f"a marker of {category} has no polygon")
    cumulative = [ratio for name, ratio in ratios.items() if name.startswith("sum_m1_")]
    if not cumulative:
        fail(f"a marker of {category} at {polygon} has no cumulative ratio")
    entry = gates.setdefault(polygon, {"ratio": 0.0, "rules": set()})
    entry["ratio"] = max(entry["ratio"], max(cumulative))
    entry["rules"].add(category)

print(f"{len(gates)} gates with markers in {args.report} (limit {args.limit:g})")
over = 0
for polygon, entry in sorted(gates.items(), key=lambda pair: -pair[1]["ratio"]):
    first = polygon.split(";")[0].strip("(")
    print(f"  ratio {entry['ratio']:8.2f} at {first} um, {', '.join(sorted(entry['rules']))}")
    if entry["ratio"] > args.limit:
        over += 1
if over:
    fail(f"{over} gates above a cumulative ratio of {args.limit:g}")
print("ANTENNA PASS")
