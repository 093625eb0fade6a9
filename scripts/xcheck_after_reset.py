#!/usr/bin/env python3
"""Four-state simulation from an unknown start: no control output may be unknown after reset.

The simulator is reached through a hook that takes a file list and a top module and exits
non-zero on an error. The hook is named by FOUR_STATE_SIM, or else tools/four_state_sim.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/fre_tb_pkg.sv", "tb/fre_tb_reg_master.sv", "tb/fre_xcheck_tb.sv"]
TOP = "fre_xcheck_tb"


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules take the place of the design's modules of the same names")
    parser.add_argument("--files", nargs="+", help="design files in place of those of design.json")
    parser.add_argument("--out", default="build/xcheck", help="folder for the file list and the log")
    parser.add_argument("--bench-dir", default="tb", help="folder of the bench files, such as an ECO's patched copy")
    arguments = parser.parse_args(argv)

    design = json.loads((ROOT / "design.json").read_text())
    files = arguments.files or design["files"]
    for replacement in arguments.replace:
        names = set(module_names(ROOT / replacement))
        files = [name for name in files if not names & set(module_names(ROOT / name))] + [replacement]
    bench = [str(Path(arguments.bench_dir) / Path(name).name) for name in BENCH]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    missing = [name for name in [*files, *models, *bench] if not (ROOT / name).exists()]
    if missing:
        print(f"xcheck: FAIL, missing files: {' '.join(missing)}")
        return 1

    hook = os.environ.get("FOUR_STATE_SIM") or str(ROOT / "tools" / "four_state_sim")
    if not Path(hook.split()[0]).exists():
        print(f"xcheck: FAIL, no four-state simulator hook at {hook}")
        return 1

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(ROOT / name) for name in [*models, *files, *bench]) + "\n")
    log = out / "sim.log"
    try:
        done = subprocess.run([*hook.split(), str(file_list), TOP], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("xcheck: FAIL, the simulation timed out after 600 s")
        return 1
    log.write_text(done.stdout + done.stderr)

    lines = [line.strip() for line in done.stdout.splitlines() if line.strip()]
    errors = [line for line in (done.stdout + done.stderr).splitlines() if re.search(r"\berror\b|BENCH FAIL", line, re.I)]
    passed = done.returncode == 0 and not errors and lines[-1:] == ["BENCH PASS"]
    if not passed:
        reason = errors[0] if errors else f"exit code {done.returncode}, last line {lines[-1] if lines else 'none'!r}"
        print(f"xcheck: FAIL, {reason.strip()[:300]} (log {log.relative_to(ROOT)})")
        return 1
    print(f"xcheck: PASS, {next((line for line in lines if line.startswith('control outputs')), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
