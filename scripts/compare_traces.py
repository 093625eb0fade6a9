#!/usr/bin/env python3
"""Port traces of every bench run on two patched copies, compared cycle by cycle."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOMAINS = ["clk", "reg_clk"]
VALUE = re.compile(r"[0-9a-fxz]+")


class TraceError(Exception):
    pass


def read_trace(path):
    """Port names and widths, and the values of every cycle; a trace without its closing count is cut short."""
    if not path.is_file():
        raise TraceError(f"{path}: no trace")
    with open(path) as stream:
        header = stream.readline().split()
        if not header or header[0] != "ports":
            raise TraceError(f"{path}:1: no port list")
        ports = []
        for item in header[1:]:
            name, _, width = item.partition(":")
            if not width.isdigit():
                raise TraceError(f"{path}:1: unparsed port {item}")
            ports.append((name, (int(width) + 3) // 4))
        cycles = []
        closed = None
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if closed is not None:
                raise TraceError(f"{path}:{number}: line after the closing count")
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                closed = int(fields[1])
                continue
            if len(fields) != len(ports) + 1 or fields[0] != str(len(cycles)):
                raise TraceError(f"{path}:{number}: unparsed line")
            for (name, digits), value in zip(ports, fields[1:]):
                if len(value) != digits or not VALUE.fullmatch(value):
                    raise TraceError(f"{path}:{number}: unparsed value {value} of {name}")
            cycles.append(fields[1:])
    if closed is None:
        raise TraceError(f"{path}: cut short after {len(cycles)} cycles, no closing count")
    if closed != len(cycles):
        raise TraceError(f"{path}: closing count {closed} for {len(cycles)} cycles")
    return [name for name, _ in ports], cycles


def compare(first_path, second_path, id_values):
    """First differing cycle, port and values, cycles that differ, and cycles that differ in an ID read alone."""
    first_ports, first = read_trace(first_path)
    second_ports, second = read_trace(second_path)
    if first_ports != second_ports:
        raise TraceError(f"{first_path} and {second_path} record different ports")
    excused = set()
    if id_values and "reg_rdata" in first_ports:
        excused = {tuple(id_values), tuple(reversed(id_values))}
    read_data = first_ports.index("reg_rdata") if excused else -1

    first_difference = None
    differing = 0
    id_reads = 0
    for cycle, (left, right) in enumerate(zip(first, second)):
        if left == right:
            continue
        ports = [index for index, (a, b) in enumerate(zip(left, right)) if a != b]
        if ports == [read_data] and (left[read_data], right[read_data]) in excused:
            id_reads += 1
            continue
        differing += 1
        if first_difference is None:
            port = next(index for index in ports if index != read_data or
                        (left[index], right[index]) not in excused)
            first_difference = (cycle, first_ports[port], left[port], right[port])
    shorter = min(len(first), len(second))
    if len(first) != len(second):
        differing += abs(len(first) - len(second))
        if first_difference is None:
            first_difference = (shorter, "end of trace", str(len(first)), str(len(second)))
    return {"cycles": (len(first), len(second)), "first": first_difference, "differing": differing,
            "id_reads": id_reads}


def cycles_differ(count):
    return f"{count:,} cycle differs" if count == 1 else f"{count:,} cycles differ"


def describe(result):
    cycles = result["cycles"]
    length = f"{cycles[0]:,} cycles" if cycles[0] == cycles[1] else f"{cycles[0]:,} and {cycles[1]:,} cycles"
    note = f", {cycles_differ(result['id_reads'])} in the ID read alone" if result["id_reads"] else ""
    if result["first"] is None:
        return f"same ({length}{note})"
    cycle, port, left, right = result["first"]
    count = cycles_differ(result["differing"])
    if port == "end of trace":
        return f"differs from cycle {cycle:,}, where one trace ends, {count} ({length}{note})"
    return f"differs from cycle {cycle:,}, {port} {left} against {right}, {count} ({length}{note})"


def bench_runs(design):
    names = []
    for line in design["bench"]["plusargs"]:
        found = [word[len("+test="):] for word in line.split() if word.startswith("+test=")]
        if len(found) != 1:
            raise TraceError(f"bench run '{line}' names no single +test=NAME")
        names.append(found[0])
    return names


def simulate(out, copy, name):
    """One bench run with its traces; a run that stops without a verdict is an error, a bench failure is not."""
    folder = out / copy / name
    for domain in DOMAINS:
        (out / copy / f"{name}.{domain}").unlink(missing_ok=True)
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_run.py"), "--design",
                           str((out / copy / "design.json").relative_to(ROOT)), "--test", name, "--out",
                           str(folder.relative_to(ROOT))], cwd=ROOT, capture_output=True, text=True)
    log = folder / "sim.log"
    text = log.read_text() if log.is_file() else ""
    if done.returncode == 0:
        return "PASS"
    if "BENCH FAIL" in text:
        return "BENCH FAIL"
    raise TraceError(f"{copy} {name}: no verdict from the run\n{done.stdout.strip()}")


def run(arguments):
    out = ROOT / arguments.out
    copies = []
    for item in arguments.copy:
        copy, _, path = item.partition("=")
        if not copy or not path:
            raise TraceError(f"--copy {item} is not NAME=DESIGN")
        if not (ROOT / path).is_file():
            raise TraceError(f"{path}: no design file")
        copies.append((copy, json.loads((ROOT / path).read_text())))
    if len(copies) != 2:
        raise TraceError("two copies are compared")
    if not (ROOT / arguments.writer).is_file():
        raise TraceError(f"{arguments.writer}: no trace writer")
    names = bench_runs(copies[0][1])
    if sorted(names) != sorted(bench_runs(copies[1][1])):
        raise TraceError(f"the copies' benches hold different runs: {', '.join(names)} against "
                         f"{', '.join(bench_runs(copies[1][1]))}")

    # each copy's bench with the writer bound into it and a trace path on every run
    for copy, design in copies:
        folder = out / copy
        folder.mkdir(parents=True, exist_ok=True)
        bench = design["bench"]
        bench["files"] = bench["files"] + [arguments.writer]
        plusargs = []
        for line in bench["plusargs"]:
            name = bench_runs({"bench": {"plusargs": [line]}})[0]
            plusargs.append(f"{line} +port_trace={(folder / name).relative_to(ROOT).as_posix()}")
        bench["plusargs"] = plusargs
        (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    workers = max(1, (os.cpu_count() or 4) // 4)
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        jobs = {(copy, name): pool.submit(simulate, out, copy, name) for copy, _ in copies for name in names}
        for key, job in jobs.items():
            verdicts[key] = job.result()

    width = max(len(name) for name in names)
    print(f"{'run':<{width}}  {copies[0][0]} against {copies[1][0]}")
    for name in names:
        line = []
        for domain in DOMAINS:
            result = compare(out / copies[0][0] / f"{name}.{domain}", out / copies[1][0] / f"{name}.{domain}",
                             arguments.id)
            line.append(f"{domain} {describe(result)}")
        failed = [copy for copy, _ in copies if verdicts[(copy, name)] != "PASS"]
        if failed:
            line.append(f"bench failed on {' and '.join(failed)}")
        print(f"{name:<{width}}  {'; '.join(line)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("run", help="simulate every bench run of both copies with traces, then compare")
    runs.add_argument("--copy", action="append", required=True, metavar="NAME=DESIGN",
                      help="a copy's name and design file; given twice")
    runs.add_argument("--writer", required=True, help="the trace writer, bound into the bench's top")
    runs.add_argument("--out", required=True, help="folder for the traces, under the project's root")
    runs.add_argument("--id", nargs=2, metavar="VALUE", help="the two copies' ID values, a difference that is allowed")
    pair = commands.add_parser("compare", help="compare two trace files")
    pair.add_argument("traces", nargs=2)
    pair.add_argument("--id", nargs=2, metavar="VALUE")
    arguments = parser.parse_args(argv)
    if arguments.id:
        arguments.id = [f"{int(value, 0):08x}" for value in arguments.id]
    try:
        if arguments.command == "run":
            run(arguments)
        else:
            print(describe(compare(Path(arguments.traces[0]), Path(arguments.traces[1]), arguments.id)))
    except TraceError as error:
        print(f"compare_traces: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
