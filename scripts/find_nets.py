#!/usr/bin/env python3
"""Nets of the final netlist that carry ECO 2's inputs, found by bit-parallel simulation.

ECO 2 reads, on release 1.5's netlist, whether each of the eleven statistics counters stands at
0xFFFFFFFF, whether the access address selects ID (word 0) or STATUS (word 6), and the read data
bits 0, 1 and 24 ahead of their registers. Synthesis names gates and nets freely, so the nets are
found by function: every register output is a free input, the counters and the address are driven
with values that make the wanted functions likely, and each net of the cones in question is
compared with each function in every lane. A net matches a function when it equals it, or its
complement, in all lanes. The table gives every match with its driver, fanout and polarity.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

LANES = 2048
COUNTERS = [f"u_regs.g_drop[{i}].count" for i in range(9)] + ["u_regs.fragment_count", "u_regs.datagram_count"]
COUNTER_NAMES = ["overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout", "pressure",
                 "fragments", "datagrams"]
ADDRESS = "u_bridge.access_address"
READ_DATA = "u_regs.access_read_data"
WORDS = {"id_select": 0x000, "status_select": 0x006}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile)")


# liberty: the output function of each combinational cell
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions


def compile_function(expression):
    """A liberty function as Python on lane masks: ! and ' negate, * & and juxtaposition AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(ALL ^ {primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            result = "ALL" if token == "1" else "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(ALL ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return source


# netlist: instances with their pin connections, one flat module
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1: text.rindex("endmodule")]
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|[().,;=]|'[^;]*|\S")
    instances = {}
    assigns = []
    for statement in body.split(";"):
        words = token.findall(statement)
        if not words or words[0] in ("wire", "input", "output", "inout"):
            continue
        if words[0] == "assign":
            assigns.append((clean(words[1]), clean(words[3])))
            continue
        cell, name = words[0], clean(words[1])
        rest = statement[statement.index(words[1]) + len(words[1]):]
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", rest):
            pins[match.group(1)] = clean(match.group(2).strip())
        instances[name] = (cell, pins)
    return instances, assigns


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="liberty files of the cells in the netlist")
    parser.add_argument("--out", required=True, help="table of matches (TSV)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    functions = liberty_functions(arguments.lib)
    instances, assigns = read_netlist(arguments.netlist)
    compiled = {}
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs or (SEQUENTIAL.match(cell) and pin in ("Q", "QN", "GCLK", "rd_out")):
                drivers[net] = (name, cell, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        drivers[target] = ("assign", "assign", source)

    # free inputs: register outputs, ports and macro outputs; the counters and the address are driven
    rng = random.Random(arguments.seed)
    ALL = (1 << LANES) - 1
    register_q = {}
    for name, (cell, pins) in instances.items():
        base = re.sub(r"\$\w+$", "", name)
        if SEQUENTIAL.match(cell) and cell.startswith(("SDF", "DFF")):
            register_q[base] = pins

    def bits_of(register, bits):
        found = {}
        for bit in bits:
            pins = register_q.get(f"{register}[{bit}]")
            if pins is None:
                sys.exit(f"find_nets: no register {register}[{bit}] in the netlist")
            found[bit] = pins
        return found

    values = {}
    wanted = {}

    def drive(register, bits, lane_values):
        for bit, pins in bits_of(register, bits).items():
            q = 0
            for lane, value in enumerate(lane_values):
                q |= ((value >> bit) & 1) << lane
            if "QN" in pins:
                values[pins["QN"]] = ALL ^ q
            if "Q" in pins:
                values[pins["Q"]] = q

    for index, counter in enumerate(COUNTERS):
        lanes = []
        for _ in range(LANES):
            kind = rng.randrange(4)
            if kind == 0:
                lanes.append(0xFFFFFFFF)
            elif kind == 1:
                lanes.append(0xFFFFFFFF ^ (1 << rng.randrange(32)))
            else:
                lanes.append(rng.getrandbits(32))
        drive(counter, range(32), lanes)
        wanted[f"full_{COUNTER_NAMES[index]}"] = sum(1 << lane for lane, value in enumerate(lanes)
                                                     if value == 0xFFFFFFFF)
    addresses = []
    for _ in range(LANES):
        kind = rng.randrange(5)
        word = rng.choice([0x000, 0x006]) if kind < 2 else rng.choice([0x000, 0x006]) ^ (1 << rng.randrange(10)) \
            if kind < 4 else rng.getrandbits(10)
        addresses.append((word << 2) | rng.getrandbits(2))
    # address bits 1:0 are not read (word-aligned registers), so synthesis kept no register for them
    drive(ADDRESS, range(2, 12), addresses)
    for name, word in WORDS.items():
        wanted[name] = sum(1 << lane for lane, address in enumerate(addresses) if address >> 2 == word)
    wanted["counter_full"] = 0
    for index in range(len(COUNTERS)):
        wanted["counter_full"] |= wanted[f"full_{COUNTER_NAMES[index]}"]

    # the cones: the counters' clock gate enables and the read data registers' D pins
    roots = {}
    for bit in (0, 1, 24):
        pins = register_q.get(f"{READ_DATA}[{bit}]")
        if pins is None:
            sys.exit(f"find_nets: no register {READ_DATA}[{bit}]")
        roots[f"read_data_{bit}"] = pins["D"]

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if depth > 200:
            sys.exit(f"find_nets: no end to the cone at {net}")
        driver = drivers.get(net)
        if driver is None:
            values[net] = rng.getrandbits(LANES)
            return values[net]
        name, cell, pin = driver
        if name == "assign":
            values[net] = evaluate(pin, depth + 1)
            return values[net]
        if SEQUENTIAL.match(cell) or cell not in functions or pin not in functions[cell]:
            if cell.startswith("TIELO"):
                values[net] = 0
            elif cell.startswith("TIEHI"):
                values[net] = ALL
            else:
                values[net] = rng.getrandbits(LANES)
            return values[net]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile(compile_function(functions[cell][pin]), key[0], "eval")
        pins = instances[name][1]
        inputs = {input_pin: evaluate(input_net, depth + 1) for input_pin, input_net in pins.items()
                  if input_net != net and input_pin not in functions[cell]}
        values[net] = eval(compiled[key], {"ALL": ALL}, {"v": inputs}) & ALL
        return values[net]

    cone = set()

    def collect(net, depth=0):
        if net in cone or depth > 60:
            return
        cone.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "assign" or SEQUENTIAL.match(driver[1]):
            return
        for pin, input_net in instances[driver[0]][1].items():
            if input_net != net:
                collect(input_net, depth + 1)

    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG") and name.startswith(("u_regs.g_drop[", "u_regs.u_fragment_gate", "u_regs.u_datagram_gate")):
            collect(pins["ENA"])
    for net in roots.values():
        collect(net)

    rows = []
    for net in sorted(cone):
        value = evaluate(net)
        for function, mask in wanted.items():
            for polarity, target in (("true", mask), ("inverted", ALL ^ mask)):
                if value == target:
                    driver = drivers.get(net, ("-", "-", "-"))
                    rows.append((function, polarity, net, driver[0], driver[1], len(loads.get(net, []))))
    for function, net in roots.items():
        driver = drivers.get(net, ("-", "-", "-"))
        rows.append((function, "true", net, driver[0], driver[1], len(loads.get(net, []))))

    with open(arguments.out, "w") as handle:
        handle.write("# written by scripts/find_nets.py from " + arguments.netlist + "\n")
        handle.write("function\tpolarity\tnet\tdriver\tcell\tloads\n")
        for row in sorted(rows):
            handle.write("\t".join(str(item) for item in row) + "\n")
    found = {row[0] for row in rows}
    for function in list(wanted) + list(roots):
        count = sum(1 for row in rows if row[0] == function)
        print(f"find_nets: {function}: {count} net(s)" + ("" if count else " (none: rebuild it from spares)"))
    print(f"find_nets: {len(cone)} nets in the cones, {LANES} lanes; table {arguments.out}")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
