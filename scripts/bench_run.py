#!/usr/bin/env python3
"""One run of a patched copy's testbench on its RTL, with modules replaced from other files."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 600


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the copy's design file")
    parser.add_argument("--test", required=True, help="name of the run, as +test=NAME in the design file")
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules take the place of the design's modules of the same names")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    arguments = parser.parse_args(argv)

    design = json.loads((ROOT / arguments.design).read_text())
    bench = design["bench"]
    runs = [line for line in bench["plusargs"] if f"+test={arguments.test}" in line.split()]
    if len(runs) != 1:
        print(f"bench_run: FAIL, setup: {arguments.design} has no single run +test={arguments.test}")
        return 2

    files = list(design["files"])
    for replacement in arguments.replace:
        names = set(module_names(ROOT / replacement))
        kept = [name for name in files if not names & set(module_names(ROOT / name))]
        if len(kept) == len(files):
            print(f"bench_run: FAIL, setup: {replacement} replaces no module of the design")
            return 2
        files = kept + [replacement]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    sources = [*models, *files, *bench["files"]]
    missing = [name for name in [*sources, *bench["data"]] if not (ROOT / name).exists()]
    if missing:
        print(f"bench_run: FAIL, setup: missing files: {' '.join(missing)}")
        return 2

    hook = os.environ.get("BENCH_SIM") or str(ROOT / "tools" / "bench_sim")
    if not Path(hook.split()[0]).exists():
        print(f"bench_run: FAIL, setup: no simulator hook at {hook}")
        return 2

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(ROOT / name) for name in sources) + "\n")
    log = out / "sim.log"
    start = time.monotonic()
    try:
        done = subprocess.run([*hook.split(), str(file_list), bench["top"], bench.get("timescale", "1ns/1ps"),
                               *shlex.split(runs[0])], cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"bench_run: FAIL, simulator: no end after {TIMEOUT_S} s")
        return 2
    seconds = time.monotonic() - start
    log.write_text(done.stdout + done.stderr)

    lines = [line.rstrip() for line in done.stdout.splitlines() if line.strip()]
    failures = [line for line in lines if re.search(r"\bFAIL\b|^ERROR|error:", line)]
    passed = any(re.search(r"\bPASS\b", line) for line in lines)
    if done.returncode == 0 and passed and not failures:
        print(f"bench_run: PASS, run {arguments.test} in {seconds:.0f} s (log {log.relative_to(ROOT)})")
        return 0
    for line in failures[:5]:
        print(line)
    if not failures:
        print(f"bench_run: exit {done.returncode} without a verdict; last lines of {log.relative_to(ROOT)}:")
        for line in lines[-5:]:
            print(line)
    print(f"bench_run: FAIL, run {arguments.test} in {seconds:.0f} s (log {log.relative_to(ROOT)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
