#!/usr/bin/env python3
"""Prove the stitched netlist equal to the RTL with eqcheck, in two steps through the synthesized netlist."""

import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"

# findings for which gatesyn help ref asks for golden_x: dont_care
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def slow_libraries(memory_list):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"error: no {group} {vt} library at SS in {lib_dir}")
            libraries.append(found[0])
    with open(memory_list) as table:
        next(table)
        for line in table:
            libraries.append(line.rstrip("\n").split("\t")[2])
    return libraries


def without_scan_outputs(source, target):
    with open(source) as netlist:
        text = netlist.read()
    header, body = text.split(");", 1)
    header, count = re.subn(rf",\s*{SCAN_OUTPUT}\b", "", header)
    body, declared = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s+)?{SCAN_OUTPUT};", rf"wire \1{SCAN_OUTPUT};", body, count=1)
    if count != 1 or declared != 1:
        sys.exit(f"error: {source} has no output {SCAN_OUTPUT} to take off")
    with open(target, "w") as netlist:
        netlist.write(header + ");" + body)


def write_job(path, lines):
    with open(path, "w") as job:
        for key, value in lines:
            job.write(f"{key}:{'' if str(value).startswith(chr(10)) else ' '}{value}\n")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def run_step(work, name, budget):
    # the budget is eqcheck's own; the timeout only catches a hang past it
    start = time.monotonic()
    with open(os.path.join(work, f"{name}.run.log"), "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", f"{name}.yaml"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=budget + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = round(time.monotonic() - start)
    if code is None:
        return False, f"{name}: killed after {seconds} s, past its budget of {budget} s"
    verdict = "no verdict"
    with open(os.path.join(work, f"{name}.run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    return code == 0, f"{name}: {verdict} [{seconds} s]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the stitched netlist")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--stages", required=True, help="the synthesis stages folder, as hints")
    parser.add_argument("--memory-list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json", help="top and clocks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300, help="wall seconds for each proof")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = slow_libraries(args.memory_list)

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "synth", "scan"):
        os.makedirs(os.path.join(work, folder))
    shutil.copytree(args.stages, os.path.join(work, "stages"))
    shutil.copy(args.synth, os.path.join(work, "synth", "fre.v"))

    # reference with its scan outputs, which the RTL and the synthesized netlist both tie low
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads), "-o", "ref/ref.v",
               "--findings", "ref/ref.found"]
    for library in libraries:
        command += ["--lib", library]
    command += [os.path.realpath(source) for source in args.sources]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"error: gatesyn ref failed, see {work}/ref.log")

    # an x that the RTL itself leaves open (a read past an array's end) may take any value
    open_values = []
    with open(os.path.join(work, "ref", "ref.found")) as findings:
        for line in findings:
            kind = line.split(" ", 1)[0]
            if kind == "stop":
                sys.exit(f"error: gatesyn ref wrote no reference: {line.strip()}")
            if kind in X_FINDINGS:
                open_values.append(line.strip())
    golden_x = "dont_care" if open_values else "free"
    print(f"reference: golden_x {golden_x}, {len(open_values)} findings of x, undriven or full and parallel case"
          + "".join(f"\n  {finding}" for finding in open_values))

    common = [
        ("liberty_files", quoted(libraries)),
        ("clock", quoted(clocks)),
        ("control_rule", "off"),
        ("constants", f"{{{SCAN_ENABLE}: 0}}"),
        ("threads", args.threads),
        ("budget_wall_s", args.budget),
    ]

    # RTL against the synthesized netlist, its stages as hints
    write_job(os.path.join(work, "rtl_synth.yaml"), [
        ("input_paths", "\n  - ['ref/ref.v', 'ref/ref.v.boxes']\n  - ['synth/fre.v', 'ref/ref.v.boxes']"),
        ("verilog_design1_top", f"'{top}'"),
        ("verilog_design2_top", f"'{top}'"),
        ("mode", "replace"),
        ("golden_x", golden_x),
        ("coarse_cells", "true"),
        ("hints", "['stages']"),
    ] + common + [
        ("report_json", "'rtl_synth.json'"),
        ("log_file", "'rtl_synth.log'"),
    ])

    # synthesized against stitched, register by register: the scan swap keeps every instance name
    without_scan_outputs(args.synth, os.path.join(work, "scan", "synth.v"))
    without_scan_outputs(args.netlist, os.path.join(work, "scan", "stitched.v"))
    write_job(os.path.join(work, "synth_stitched.yaml"), [
        ("input_paths", "['scan/synth.v', 'scan/stitched.v']"),
        ("verilog_design1_top", f"'{top}'"),
        ("verilog_design2_top", f"'{top}'"),
        ("registers", "paired"),
    ] + common + [
        ("report_json", "'synth_stitched.json'"),
        ("log_file", "'synth_stitched.log'"),
    ])

    failed = []
    for step in ("rtl_synth", "synth_stitched"):
        passed, line = run_step(work, step, args.budget)
        print(line, flush=True)
        if not passed:
            failed.append(step)
    if failed:
        sys.exit(f"error: equivalence not proved in {', '.join(failed)}; see {work}")
    print("equivalence proved: RTL, synthesized and stitched netlists")


if __name__ == "__main__":
    main()
