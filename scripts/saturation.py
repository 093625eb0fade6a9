#!/usr/bin/env python3
"""Directed test of the saturating statistics counters, on RTL or on a gate-level netlist.

The simulator is reached through a hook that takes a file list, a top module and the kind of
design (rtl or netlist) and exits non-zero on an error. The hook is named by SATURATION_SIM, or
else tools/saturation_sim.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["fre_tb_pkg.sv", "fre_tb_reg_master.sv", "fre_saturation_tb.sv"]
TOP = "fre_saturation_tb"
TIMEOUT_S = 900


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", nargs="+", required=True,
                        help="design files: the RTL, or cell models and a netlist")
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules take the place of the design's modules of the same names")
    parser.add_argument("--netlist", action="store_true", help="the files hold a gate-level netlist")
    parser.add_argument("--bench-dir", default="build/eco1/src/tb", help="folder of the bench files")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    arguments = parser.parse_args(argv)

    files = arguments.files
    for replacement in arguments.replace:
        names = set(module_names(ROOT / replacement))
        files = [name for name in files if not names & set(module_names(ROOT / name))] + [replacement]
    bench = [str(Path(arguments.bench_dir) / name) for name in BENCH]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    missing = [name for name in [*files, *models, *bench] if not (ROOT / name).exists()]
    if missing:
        print(f"saturation: FAIL, setup: missing files: {' '.join(missing)}")
        return 1

    hook = os.environ.get("SATURATION_SIM") or str(ROOT / "tools" / "saturation_sim")
    if not Path(hook.split()[0]).exists():
        print(f"saturation: FAIL, setup: no simulator hook at {hook}")
        return 1

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(ROOT / name) for name in [*models, *files, *bench]) + "\n")
    log = out / "sim.log"
    kind = "netlist" if arguments.netlist else "rtl"
    start = time.monotonic()
    try:
        done = subprocess.run([*hook.split(), str(file_list), TOP, kind], cwd=ROOT, capture_output=True, text=True,
                              timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"saturation: FAIL, simulator: no end after {TIMEOUT_S} s")
        return 1
    seconds = time.monotonic() - start
    log.write_text(done.stdout + done.stderr)

    # the bench's own lines, then the verdict
    lines = [line.rstrip() for line in done.stdout.splitlines() if line.strip()]
    for line in lines:
        if not re.search(r"warning:|^\s*Time:|^ERROR|BENCH (PASS|FAIL)", line):
            print(line)
    errors = [line for line in (done.stdout + done.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
    if done.returncode == 0 and not errors and lines[-1:] == ["BENCH PASS"]:
        print(f"saturation: PASS on the {kind} in {seconds:.0f} s (log {log.relative_to(ROOT)})")
        return 0
    if "BENCH FAIL" in lines:
        reasons = [re.sub(r"^ERROR: \S+:\d+: ", "", line) for line in lines if line.startswith("ERROR")]
        reason = f"bench: {reasons[0] if reasons else 'no reason printed'}"
    else:
        reason = f"simulator: {errors[0].strip() if errors else f'exit code {done.returncode}'}"
    print(f"saturation: FAIL, {reason[:300]} (on the {kind}, {seconds:.0f} s, log {log.relative_to(ROOT)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
