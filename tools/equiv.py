#!/usr/bin/env python3
"""Prove a flow netlist equal to the RTL with eqcheck, scan outputs and scan enable aside."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUT = "scan_out"


def slow_libraries(memory_list):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            libraries.append(sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[0])
    with open(memory_list) as table:
        next(table)
        for line in table:
            libraries.append(line.rstrip("\n").split("\t")[2])
    return libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages folder, as hints")
    parser.add_argument("--memory-list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="fre")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(work, folder))
    shutil.copytree(args.stages, os.path.join(work, "stages"))
    libraries = slow_libraries(args.memory_list)

    command = ["gatesyn", "ref", "--top", args.top, "--threads", "8", "-o", "ref/ref.v",
               "--findings", "ref/ref.found", "--remove-port", SCAN_OUTPUT]
    for library in libraries:
        command += ["--lib", library]
    command += [os.path.realpath(source) for source in args.sources]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"error: gatesyn ref failed, see {work}/ref.log")

    # the netlist keeps the scan outputs as inner wires
    with open(args.netlist) as source:
        text = source.read()
    header, body = text.split(");", 1)
    header, count = re.subn(rf",\s*{SCAN_OUTPUT}\b", "", header)
    body, declared = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s+)?{SCAN_OUTPUT};", rf"wire \1{SCAN_OUTPUT};", body, count=1)
    if count != 1 or declared != 1:
        sys.exit(f"error: {args.netlist} has no output {SCAN_OUTPUT} to take off")
    with open(os.path.join(work, "net", "fre.v"), "w") as target:
        target.write(header + ");" + body)

    quoted = ", ".join(f"'{library}'" for library in libraries)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/fre.v', 'ref/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
""")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else f"eqcheck gave no verdict, see {work}/run.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
