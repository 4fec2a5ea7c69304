import argparse
import os
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()
sys.setrecursionlimit(100000)

# pins held by the testbench during capture; clocks are low before the pulse
HELD = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "clk_core": None, "clk_sys": None}
CAPTURES = ["clk_core", "clk_sys"]
SCAN_ENABLE = "SCE"


# liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() == "+":
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_term():
        terms = [unary()]
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        token = take()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


# three-valued: None is unknown
def evaluate(tree, value):
    kind, items = tree
    if kind == "const":
        return items
    if kind == "pin":
        return value(items)
    results = [evaluate(item, value) for item in items]
    if kind == "not":
        return None if results[0] is None else 1 - results[0]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    if None in results:
        return None
    return sum(results) % 2


def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    in_ff = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"functions": {}, "ff": {}})
            match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match and depth == 2 and cell is not None:
                pin = match.group(1)
            if re.match(r"ff\s*\(", line) and depth == 2 and cell is not None:
                in_ff = True
            match = re.match(r"(function|next_state|clear|preset)\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None:
                if match.group(1) == "function" and depth == 3 and pin is not None and not in_ff:
                    cell["functions"][pin] = parse_function(match.group(2))
                elif match.group(1) != "function" and depth == 3 and in_ff:
                    cell["ff"][match.group(1)] = parse_function(match.group(2))
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
                in_ff = False
            if depth <= 1:
                cell = None
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


library = read_liberty(args.liberty)
if not os.path.isfile(args.odb):
    sys.exit(f"cannot read {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# chains, position 0 next to the scan input
order = {}
lengths = {}
try:
    with open(args.order) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.order}:{number}: cannot read '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            order[name] = (chain, position)
            lengths[chain] = max(lengths.get(chain, 0), position + 1)
except OSError as error:
    sys.exit(f"cannot read {args.order}: {error}")
if not order:
    sys.exit(f"{args.order}: no flops")
flops = {}
for name in order:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"flop {name} of {args.order} is not in {args.odb}")
    master = inst.getMaster().getName()
    if master not in library or not library[master]["ff"].get("next_state"):
        sys.exit(f"no flip-flop function for {master} in {args.liberty}")
    flops[name] = inst


# A pad's bond side is an inout pin, so a net on a top-level port is taken as driven by the port.
def port_of(net):
    ports = list(net.getBTerms())
    return ports[0].getName() if ports else None


def driver(net):
    if port_of(net) is not None:
        return None
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


# clock of each flop, through buffers and the clock gates
clock_memo = {}


def clock_source(net):
    if net is None:
        return None
    if net.getId() in clock_memo:
        return clock_memo[net.getId()]
    clock_memo[net.getId()] = None
    result = None
    output = driver(net)
    if output is None:
        result = port_of(net)
    else:
        inst = output.getInst()
        master = inst.getMaster().getName()
        function = library.get(master, {"functions": {}})["functions"].get(output.getMTerm().getName())
        if master.startswith("sg13g2_IOPadIn"):
            result = clock_source(inst.findITerm("pad").getNet())
        elif master.startswith("sg13g2_slgcp"):
            result = clock_source(inst.findITerm("CLK").getNet())
        elif function == ("pin", "A"):
            result = clock_source(inst.findITerm("A").getNet())
    clock_memo[net.getId()] = result
    return result


domains = {name: clock_source(inst.findITerm("CLK").getNet()) for name, inst in flops.items()}
for clock in CAPTURES:
    print(f"{clock}: {sum(1 for domain in domains.values() if domain == clock)} flops")
others = [name for name, domain in domains.items() if domain not in CAPTURES]
if others:
    print(f"{len(others)} flops on no known clock, such as {others[0]}; not compared after a capture")


# net values for one loaded state
def net_values(state):
    memo = {}

    def value(net):
        if net is None:
            return None
        key = net.getId()
        if key in memo:
            return memo[key]
        memo[key] = None
        result = None
        output = driver(net)
        if output is None:
            port = port_of(net)
            result = HELD.get(port, 0) if port is not None else None
        else:
            inst = output.getInst()
            master = inst.getMaster().getName()
            name = inst.getName()
            if name in state:
                result = state[name] if output.getMTerm().getName() == "Q" else None
            elif master.startswith("sg13g2_IOPadIn"):
                result = value(inst.findITerm("pad").getNet())
            elif master in library and output.getMTerm().getName() in library[master]["functions"] \
                    and not library[master]["ff"]:
                tree = library[master]["functions"][output.getMTerm().getName()]
                if tree[0] != "pin" or tree[1] not in ("IQ", "IQN"):
                    result = evaluate(tree, lambda pin: value(inst.findITerm(pin).getNet())
                                      if inst.findITerm(pin) is not None else None)
        memo[key] = result
        return result

    return value


# The response is what the design intends in capture: each flop of the pulsed
# clock takes its functional input, whatever its own scan enable and reset
# nets carry, so a flop left in shift or in reset shows as a mismatch.
def capture(state, clock):
    value = net_values(state)
    result = {}
    for name, inst in flops.items():
        if domains[name] != clock:
            result[name] = state[name] if domains[name] in CAPTURES else None
            continue

        def pin_value(pin):
            if pin == SCAN_ENABLE:
                return 0
            iterm = inst.findITerm(pin)
            return value(iterm.getNet()) if iterm is not None else None

        result[name] = evaluate(library[inst.getMaster().getName()]["ff"]["next_state"], pin_value)
    return result


generator = random.Random(args.seed)
os.makedirs(args.out, exist_ok=True)
path = os.path.join(args.out, "capture.txt")
with open(path, "w") as stream:
    for index, clock in enumerate(CAPTURES):
        state = {name: generator.randint(0, 1) for name in flops}
        expected = capture(state, clock)
        known = sum(1 for name in flops if domains[name] == clock and expected[name] is not None)
        changed = sum(1 for name in flops if domains[name] == clock and expected[name] is not None
                      and expected[name] != state[name])
        total = sum(1 for name in flops if domains[name] == clock)
        print(f"capture {index} on {clock}: {known} of {total} flops with a known response, "
              f"{changed} of them differ from the loaded bit")
        if known == 0 or changed == 0:
            sys.exit(f"capture on {clock} has no response to compare")
        stream.write(f"capture {index} {clock}\n")
        for chain in sorted(lengths):
            load = ["0"] * lengths[chain]
            expect = ["x"] * lengths[chain]
            for name, (flop_chain, position) in order.items():
                if flop_chain == chain:
                    load[position] = str(state[name])
                    if expected[name] is not None:
                        expect[position] = str(expected[name])
            stream.write(f"load {index} {chain} {''.join(load)}\n")
            stream.write(f"expect {index} {chain} {''.join(expect)}\n")
print(f"patterns and responses in {path}")
