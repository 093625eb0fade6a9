#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist and check what comes out."""

import argparse
import glob
import os
import random
import re
import sys
from collections import defaultdict

TOP = "fre"
BENCH = "fre_scan_tb"
HALF_PERIOD_NS = 5
EXTRA_CYCLES = 64
SEED = 20261225
CELL_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
KIT_MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as listing:
        for line in listing:
            if line.strip():
                chain, instance = line.rstrip("\n").split("\t")
                chains[int(chain)].append(instance.replace("\\", ""))
    return dict(chains)


def top_ports(netlist):
    """Ports of the top module as (direction, name, width), in declaration order."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == TOP
                continue
            if not inside:
                continue
            if words[0] in ("input", "output"):
                declaration = " ".join(words[1:]).rstrip(";")
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1
                names = match.group(3) if match else declaration
                for name in names.split(","):
                    ports.append((words[0], name.strip(), width))
            elif words[0] == "endmodule":
                break
    return ports


def flop_cells(netlist, instances):
    """Cell of each chain flop, from the instance lines of the netlist."""
    wanted = set(instances)
    cells = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in wanted:
                    cells[name] = match.group(1)
    return cells


def prepare(args):
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.chain_count)):
        sys.exit(f"error: {args.chains} lists chains {sorted(chains)}, not 0 to {args.chain_count - 1}")
    ports = top_ports(args.netlist)
    names = {name for _, name, _ in ports}
    for needed in ("clk", "reg_clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"error: {args.netlist} has no port {needed} on module {TOP}")
    cells = flop_cells(args.netlist, [name for members in chains.values() for name in members])

    # polarity from the cells: a flop that only has QN inverts what it shifts
    expect = {}
    for chain, members in sorted(chains.items()):
        missing = [name for name in members if name not in cells]
        if missing:
            sys.exit(f"error: chain {chain} names {len(missing)} flops that the netlist lacks, such as {missing[0]}")
        inverting = sum(1 for name in members if re.match(r"SDF[HL]x\d", cells[name]))
        expect[chain] = (len(members), inverting % 2)

    os.makedirs(args.out, exist_ok=True)
    cycles = 2 * max(length for length, _ in expect.values()) + EXTRA_CYCLES
    generator = random.Random(SEED)
    patterns = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in expect}
    with open(os.path.join(args.out, "expect.tsv"), "w") as table:
        for chain, (length, inverted) in sorted(expect.items()):
            table.write(f"{chain}\t{length}\t{inverted}\t{patterns[chain]}\n")

    # the kit's models are written for RVT, and L and SL cells have the same function
    with open(args.netlist) as source:
        text = CELL_SUFFIX.sub(r"\1R", source.read())

    # a small clock-to-output delay on every flop, so that zero-delay clock buffers cannot race the chain
    flop_masters = sorted({CELL_SUFFIX.sub(r"\1R", cell) for cell in cells.values()})
    for master in flop_masters:
        text = re.sub(rf"^(\s*){master}(\s)", rf"\1{master}_delayed\2", text, flags=re.M)
    with open(os.path.join(args.out, f"{TOP}.v"), "w") as target:
        target.write(text)
    with open(os.path.join(args.out, "flops.v"), "w") as wrappers:
        wrappers.write("`timescale 1ns/1ps\n")
        for master in flop_masters:
            wrappers.write(f"module {master}_delayed (output QN, input D, input SE, input SI, input CLK);\n"
                           f"  wire state;\n"
                           f"  {master} flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                           f"  assign #0.01 QN = state;\n"
                           f"endmodule\n")

    with open(os.path.join(args.out, f"{BENCH}.sv"), "w") as bench:
        bench.write(bench_text(ports, patterns, cycles))

    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in KIT_MODEL_GROUPS:
        found = sorted(glob.glob(os.path.join(model_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            sys.exit(f"error: no {group} cell models under {model_dir}")
        models.append(found[0])
    memories = [path for path in sorted(glob.glob("macros/fake*.v"))]
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in models + [os.path.abspath(path) for path in memories]:
            files.write(path + "\n")
        for name in ("flops.v", f"{TOP}.v", f"{BENCH}.sv"):
            files.write(os.path.abspath(os.path.join(args.out, name)) + "\n")
    print(f"scan shift: {len(expect)} chains, {cycles} cycles, bench in {args.out}")


def bench_text(ports, patterns, cycles):
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{len(patterns)}];")
    lines.append("")
    connections = ", ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  {TOP} dut ({connections});")
    lines.append("")
    lines.append("  initial begin")
    for chain, bits in sorted(patterns.items()):
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
    for direction, name, width in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    for name in ("rst_n", "reg_rst_n"):
        if any(port == name for _, port, _ in ports):
            lines.append(f"    {name} = 1'b1;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      for (int chain = 0; chain < {len(patterns)}; chain++) begin")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines.append("      clk = 1'b1;")
    lines.append("      reg_clk = 1'b1;")
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines.append("      clk = 1'b0;")
    lines.append("      reg_clk = 1'b0;")
    lines.append('      $display("scan_out %0d %b", cycle, scan_out);')
    lines.append("    end")
    lines.append('    $display("scan shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(args):
    expect = {}
    with open(os.path.join(args.out, "expect.tsv")) as table:
        for line in table:
            chain, length, inverted, bits = line.split()
            expect[int(chain)] = (int(length), int(inverted), bits)
    status_path = os.path.join(args.out, "sim.status")
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    observed = defaultdict(dict)
    finished = False
    with open(os.path.join(args.out, "sim.log"), errors="replace") as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "scan_out":
                value = words[2]
                for chain in expect:
                    observed[chain][int(words[1])] = value[len(value) - 1 - chain]
            elif line.startswith("scan shift done"):
                finished = True
    if status != "0" or not finished:
        sys.exit(f"FAIL scan shift: the simulation did not finish (exit status {status}), see {args.out}/sim.log")

    failures = 0
    for chain, (length, inverted, bits) in sorted(expect.items()):
        seen = observed[chain]
        checked = [cycle for cycle in range(length - 1, len(bits)) if cycle in seen]
        wrong = [cycle for cycle in checked
                 if seen[cycle] != str(int(bits[cycle - length + 1]) ^ inverted)]
        polarity = "inverted" if inverted else "true"
        if checked and not wrong:
            print(f"chain {chain}: {length} flops, {polarity}, {len(checked)} bits out as shifted in")
            continue
        failures += 1
        found = delivery(seen, bits)
        hint = f"; the bits come out after {found[0]} cycles, {'inverted' if found[1] else 'true'}" if found else ""
        unknown = sum(1 for cycle in checked if seen[cycle] not in "01")
        print(f"FAIL chain {chain}: {len(wrong)} of {len(checked)} bits wrong ({unknown} unknown)"
              f" for {length} flops, {polarity}{hint}")
    if failures:
        sys.exit(f"scan shift: {failures} of {len(expect)} chains failed")
    print(f"scan shift: all {len(expect)} chains passed")


def delivery(seen, bits):
    """The delay and polarity at which the output matches the pattern, if any."""
    for delay in range(1, len(bits)):
        cycles = [cycle for cycle in range(delay - 1, len(bits)) if cycle in seen]
        if len(cycles) < EXTRA_CYCLES // 2:
            break
        for inverted in (0, 1):
            if all(seen[cycle] == str(int(bits[cycle - delay + 1]) ^ inverted) for cycle in cycles):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="write the bench, the expected output and the file list")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True, help="chain and flop per line, in shift order")
    first.add_argument("--chain-count", type=int, default=16)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge", help="read the simulation log against the expected output")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
