#!/usr/bin/env python3
"""Judge a run of the counter proof from SymbiYosys's own status records."""
import argparse
import csv
import io
import subprocess
import sys
from pathlib import Path

COUNTERS = [f"DROPS {cause}" for cause in
            ["overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout", "pressure"]]
COUNTERS += ["FRAGMENTS", "DATAGRAMS"]
CHECKS = ["reset_zero", "clear_value", "saturate", "increment", "keep"]
EXPECTED = {f"g_counter[{i}].{check}" for i in range(len(COUNTERS)) for check in CHECKS}
EXPECTED |= {"event_stage", "one_cause"}

# sby's return codes
RC_PASS = 0
RC_FAIL = 2


def property_status(workdir):
    listing = subprocess.run(["sby", "--statusfmt", "csv", str(workdir)], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"no property status in {workdir}: {listing.stderr.strip()}")
    rows = {}
    for row in csv.DictReader(io.StringIO(listing.stdout)):
        if row["kind"] != "ASSERT":
            continue
        # fre_regs_proof.\g_counter[3].saturate
        name = row["name"].split(".", 1)[1].lstrip("\\")
        rows[name] = row
    return rows


def describe(name):
    if name.startswith("g_counter["):
        index = int(name[len("g_counter["):name.index("]")])
        return f"{name} ({COUNTERS[index]})"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workdir", type=Path)
    parser.add_argument("--expect", choices=["pass", "wrap"], required=True,
                        help="pass: every property proved; wrap: a counter's saturate check fails with a trace")
    parser.add_argument("--rc", type=int, required=True, help="return code of sby")
    parser.add_argument("--log", type=Path, required=True, help="sby's printed output")
    args = parser.parse_args()

    log = args.log.read_text(errors="replace").splitlines() if args.log.exists() else []
    print("\n".join(line for line in log if "summary:" in line or "DONE" in line))

    status_file = args.workdir / "status"
    if not status_file.exists():
        sys.exit(f"{args.workdir}: sby wrote no status, see {args.log}")
    words = status_file.read_text().split()
    verdict = words[0] if words else "NONE"
    if args.expect == "pass" and (args.rc != RC_PASS or verdict != "PASS"):
        sys.exit(f"proof: {verdict} (sby returned {args.rc}), see {args.log}")
    if args.expect == "wrap" and (args.rc != RC_FAIL or verdict != "FAIL"):
        sys.exit(f"proof-release: {verdict} (sby returned {args.rc}) instead of a failure, see {args.log}")

    rows = property_status(args.workdir)
    missing = sorted(EXPECTED - set(rows))
    if missing:
        sys.exit(f"{args.workdir}: {len(missing)} properties missing from the run, first {missing[0]}")
    extra = sorted(set(rows) - EXPECTED)
    if extra:
        sys.exit(f"{args.workdir}: properties not known to this check: {', '.join(extra)}")

    if args.expect == "pass":
        open_rows = [name for name, row in rows.items() if row["status"] != "PASS"]
        if open_rows:
            sys.exit(f"proof: not proved: {', '.join(describe(name) for name in sorted(open_rows))}")
        print(f"proof: PASS, {len(rows)} of {len(EXPECTED)} properties proved")
        return

    # the release RTL must fail, and only at a wrap
    failed = {name: row for name, row in rows.items() if row["status"] == "FAIL"}
    if not failed:
        sys.exit("proof-release: sby reported FAIL but no failed property")
    other = [name for name in failed if not name.endswith(".saturate")]
    if other:
        sys.exit(f"proof-release: failures other than a wrap: {', '.join(describe(name) for name in sorted(other))}")
    for name, row in sorted(failed.items()):
        trace = Path(row["trace"]) if row["trace"] else None
        if trace is None or not trace.exists():
            sys.exit(f"proof-release: {describe(name)} failed without a counterexample trace")
        print(f"proof-release: expected failure, {describe(name)} at step {row['depth']}, "
              f"{row['location']}, trace {trace}")


if __name__ == "__main__":
    main()
