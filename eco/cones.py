"""Fan-in cones of the ECO's new registers, read from the reference netlist.

The reference netlist is the patched RTL through release 1.1's synthesis,
with one module per RTL module. For each module named on the command line,
the cone of every new register's D pin is followed back to registers that
release 1.1 already has, to new registers and to the module's input ports.
The cells found are written as JSON for the ECO stage (eco/functional_eco.tcl),
which copies them into the routed database under the module's instance path.
"""
import argparse
import json
import re
import sys


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


def liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)
    return outputs


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_module(path, module):
    text = open(path).read()
    start = None
    for match in re.finditer(r"^module (\S+)\s*\(", text, re.M):
        name = match.group(1)
        if name == module or name.startswith("\\$paramod\\" + module + "\\"):
            if start is not None:
                fail(f"two modules match {module}")
            start = match.start()
    if start is None:
        fail(f"no module {module} in {path}")
    end = text.index("\nendmodule", start)
    body = text[start:end]
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"module {module} holds assign statements, which this reader does not follow")

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        ports[net_name(match.group(5))] = match.group(1)

    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances.append({"type": match.group(1), "name": net_name(match.group(2)), "pins": pins})
    return ports, instances


def wildcard(pattern):
    return ".*".join(re.escape(part) for part in pattern.split("*"))


def bus_port(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--module", action="append", required=True,
                        help="MODULE=INSTANCE_PATH=REGISTER_PATTERN[,PATTERN...]")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    result = {}
    for entry in arguments.module:
        module, path, patterns = entry.split("=", 2)
        ports, instances = read_module(arguments.netlist, module)
        driver = {}
        for instance in instances:
            if instance["type"] not in outputs:
                fail(f"cell {instance['type']} is not in the Liberty file")
            for pin, net in instance["pins"].items():
                if pin in outputs[instance["type"]]:
                    if net in driver:
                        fail(f"net {net} of {module} has two drivers")
                    driver[net] = (instance, pin)

        registers = [instance for instance in instances
                     if any(re.fullmatch(wildcard(p), instance["name"]) for p in patterns.split(","))]
        for pattern in patterns.split(","):
            if not any(re.fullmatch(wildcard(pattern), r["name"]) for r in registers):
                fail(f"no register of {module} matches {pattern}")
        new_names = {r["name"] for r in registers}
        for register in registers:
            if "D" not in register["pins"] or "Q" not in register["pins"]:
                fail(f"register {register['name']} has no D or Q pin")

        cells = {}
        existing = {}
        new_outputs = {}
        inputs = set()
        constants = set()
        work = [r["pins"]["D"] for r in registers]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
                constants.add(net)
                continue
            if net not in driver:
                if bus_port(net) in ports and ports[bus_port(net)] == "input":
                    inputs.add(net)
                    continue
                fail(f"net {net} of {module} has no driver and is no input port")
            instance, pin = driver[net]
            if "Q" in instance["pins"] and instance["pins"].get("Q") == net and "CLK" in instance["pins"]:
                if instance["name"] in new_names:
                    new_outputs[net] = instance["name"]
                else:
                    existing[net] = instance["name"]
                continue
            if instance["type"].startswith(("sg13g2_dl", "sg13g2_sdf", "sg13g2_df", "sg13g2_lgcp", "sg13g2_slgcp")):
                fail(f"cone of {module} reaches {instance['type']} {instance['name']} by pin {pin}")
            cells[instance["name"]] = instance
            for other, other_net in instance["pins"].items():
                if other not in outputs[instance["type"]]:
                    work.append(other_net)

        result[path] = {
            "module": module,
            "registers": [{"name": r["name"], "type": r["type"], "D": r["pins"]["D"], "Q": r["pins"]["Q"]}
                          for r in sorted(registers, key=lambda r: r["name"])],
            "cells": [cells[name] for name in sorted(cells)],
            "existing_registers": dict(sorted(existing.items())),
            "inputs": sorted(inputs),
            "constants": sorted(constants),
        }
        print(f"ECO CONES: {path} ({module}): {len(registers)} new registers, {len(cells)} cells, "
              f"{len(existing)} existing registers and {len(inputs)} input ports read: {' '.join(sorted(inputs))}")

    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
