#!/usr/bin/env python3
"""Patched copy of the RTL and reference model for an ECO, with its own design file."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb"]

# the design file takes the copy's RTL and model; its bench stays the locked one unless the change
# alters what the bench reads (--own-bench)
MOVED = ["rtl", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, action="append",
                        help="unified diff for patch -p1, from the project's root; repeated, applied in order")
    parser.add_argument("--own-bench", action="store_true",
                        help="the design file takes the copy's bench too, with its case files written again by the "
                        "copy's model")
    parser.add_argument("--bench-run", action="append", default=[],
                        help="plusargs of one more run of the copy's bench, such as '+test=NAME +seed=N', whose case "
                        "file the copy's model writes; repeated, added after the design file's runs (needs --own-bench)")
    parser.add_argument("--project-run", action="append", default=[],
                        help="plusargs of a run for the project's own checks alone, as --bench-run, which a second "
                        "design file (design_project.json) adds to the bench's runs; repeated")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of one clock of the copy, for a grade at another period; repeated")
    parser.add_argument("--flow", nargs="+", metavar="FILE",
                        help="the design file's flow entry for the copy: the settings file, then the SDC files")
    parser.add_argument("--macros", nargs="+", metavar="MACRO",
                        help="the design file's memory macros for a copy whose patch changes them")
    parser.add_argument("--out", required=True, help="folder of the copy, under the project's root")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    if (args.bench_run or args.project_run) and not args.own_bench:
        parser.error("--bench-run and --project-run need --own-bench")
    runs = []
    project_runs = []
    for run in args.bench_run + args.project_run:
        names = [word[len("+test="):] for word in run.split() if word.startswith("+test=")]
        if len(names) != 1:
            parser.error(f"run '{run}' names no single +test=NAME")
        (runs if run in args.bench_run else project_runs).append((run, names[0]))

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))

    # --dry-run first, so that a patch that does not apply leaves no half-patched copy
    for patch in args.patch:
        for extra in (["--dry-run"], []):
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                     str(Path(patch).resolve())] + extra, capture_output=True, text=True)
            sys.stdout.write(result.stdout)
            if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
                sys.stderr.write(result.stderr)
                shutil.rmtree(out)
                sys.exit(f"eco_copy: {patch} does not apply exactly to {', '.join(COPIED)}")

    design = json.loads(Path(args.design).read_text())
    moved_folders = MOVED + (["tb", "tests"] if args.own_bench else [])

    def moved(path):
        return f"{out.as_posix()}/{path}" if path.split("/")[0] in moved_folders else path

    design["files"] = [moved(path) for path in design["files"]]
    for item in args.clock:
        port, _, value = item.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            shutil.rmtree(out)
            sys.exit(f"eco_copy: --clock {item} names no single clock of the design file")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
    if args.flow:
        design["flow"] = {"config": args.flow[0], "sdc": args.flow[1:]}
    if args.macros:
        design["macros"] = args.macros
    design["model"] = moved(design["model"])
    if args.own_bench:
        # the case files hold the model's expected reads, so the copy's model writes them again
        (out / "tests" / "cases").mkdir(parents=True)
        result = subprocess.run([sys.executable, str(out / "model" / "gen_cases.py")], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            shutil.rmtree(out)
            sys.exit("eco_copy: the copy's model did not write its case files")
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["data"] = [moved(path) for path in bench["data"]]
        # the copy's bench reads its case files from the folder that +cases names
        bench["plusargs"] = [f"{line} +cases={out.as_posix()}/tests/cases/" for line in bench["plusargs"]]
        for run, name in runs:
            bench["data"].append(f"{out.as_posix()}/tests/cases/{name}.txt")
            bench["plusargs"].append(f"{run} +cases={out.as_posix()}/tests/cases/")
        missing = [path for path in bench["data"] if not Path(path).is_file()]
        for run, name in project_runs:
            if not (out / "tests" / "cases" / f"{name}.txt").is_file():
                missing.append(f"{out.as_posix()}/tests/cases/{name}.txt")
        if missing:
            shutil.rmtree(out)
            sys.exit(f"eco_copy: the copy's model wrote no {', '.join(missing)}")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    if project_runs:
        bench = design["bench"]
        for run, name in project_runs:
            bench["data"].append(f"{out.as_posix()}/tests/cases/{name}.txt")
            bench["plusargs"].append(f"{run} +cases={out.as_posix()}/tests/cases/")
        (out / "design_project.json").write_text(json.dumps(design, indent=2) + "\n")
    changed = sorted({line[6:] for patch in args.patch for line in Path(patch).read_text().splitlines()
                      if line.startswith("+++ b/")})
    print(f"eco_copy: {out} holds {', '.join(COPIED)} with {', '.join(changed)} patched, and its design file")


if __name__ == "__main__":
    main()
