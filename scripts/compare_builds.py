import argparse
import os
import re
import sys
import tempfile

import odb

STAGES = ["1_synth", "2_1_floorplan", "2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt",
          "5_2_route", "5_route", "5_4_eco", "6_1_fill", "6_final"]


def write_def(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"cannot read {path}: no design")
    if not odb.write_def(db.getChip().getBlock(), out):
        sys.exit(f"cannot write the DEF of {path}")
    db.destroy(db)


def sections(path):
    # DEF statements by section, each statement joined onto one line
    found = {}
    section = "HEADER"
    statement = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            head = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|ROWS|TRACKS|VIAS|GCELLGRID)\b", line)
            if head and line.endswith(";") and len(line.split()) >= 2 and line.split()[1].isdigit():
                section = head.group(1)
                continue
            if line.startswith("END "):
                section = "HEADER"
                continue
            if line.startswith("ROW ") or line.startswith("TRACKS ") or line.startswith("DIEAREA"):
                found.setdefault("FLOORPLAN", []).append(line)
                continue
            statement.append(line)
            if line.endswith(";"):
                found.setdefault(section, []).append(" ".join(statement))
                statement = []
    return found


def connections_sorted(statement):
    # The order in which pins were joined to a net is the order of the
    # tools' own containers, so the connections are compared as a set.
    head, plus, tail = statement.partition(" + ")
    words = head.split(" ( ", 1)
    if len(words) < 2:
        return statement
    groups = sorted(re.findall(r"\( [^()]* \)", "( " + words[1]))
    return " ".join([words[0]] + groups) + plus + tail


def name_of(statement):
    words = statement.split()
    return words[1] if len(words) > 1 and words[0] == "-" else statement[:60]


def compare(first, second):
    one = sections(first)
    two = sections(second)
    differences = []
    for section in ("NETS", "SPECIALNETS"):
        for found in (one, two):
            found[section] = [connections_sorted(s) for s in found.get(section, [])]
    for section in sorted(set(one) | set(two)):
        a = {name_of(s): s for s in one.get(section, [])}
        b = {name_of(s): s for s in two.get(section, [])}
        if section in ("HEADER", "FLOORPLAN"):
            a = {str(i): s for i, s in enumerate(one.get(section, []))}
            b = {str(i): s for i, s in enumerate(two.get(section, []))}
        only_first = sorted(set(a) - set(b))
        only_second = sorted(set(b) - set(a))
        changed = sorted(name for name in set(a) & set(b) if a[name] != b[name])
        if only_first or only_second or changed:
            example = (changed or only_first or only_second)[0]
            detail = ""
            if changed:
                left, right = a[example], b[example]
                at = next((i for i, (x, y) in enumerate(zip(left, right)) if x != y), min(len(left), len(right)))
                detail = f": '{left[max(0, at - 40):at + 40]}' against '{right[max(0, at - 40):at + 40]}'"
            differences.append(f"{section}: {len(changed)} of {len(a)} differ, {len(only_first)} only in the first, "
                               f"{len(only_second)} only in the second, such as {example}{detail}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="results folder of one build")
    parser.add_argument("--second", required=True, help="results folder of the other build")
    parser.add_argument("--stages", default=",".join(STAGES))
    args = parser.parse_args()

    stages = [s for s in args.stages.split(",") if s]
    compared = 0
    differing = []
    with tempfile.TemporaryDirectory() as scratch:
        for stage in stages:
            paths = [os.path.join(folder, f"{stage}.odb") for folder in (args.first, args.second)]
            missing = [p for p in paths if not os.path.isfile(p)]
            if missing:
                print(f"{stage}: not compared, {' and '.join(missing)} missing")
                continue
            defs = [os.path.join(scratch, f"{stage}_{side}.def") for side in ("first", "second")]
            for path, out in zip(paths, defs):
                write_def(path, out)
            differences = compare(*defs)
            compared += 1
            if differences:
                differing.append(stage)
                print(f"{stage}: DIFFERS")
                for line in differences:
                    print(f"  {line}")
            else:
                print(f"{stage}: same")
            for out in defs:
                os.remove(out)
    if not compared:
        sys.exit("no stage was compared")
    if differing:
        sys.exit(f"BUILDS DIFFER from stage {differing[0]} on ({len(differing)} of {compared} stages compared)")
    print(f"BUILDS SAME at {compared} stages")


main()
