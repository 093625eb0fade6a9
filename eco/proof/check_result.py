#!/usr/bin/env python3
"""Judge a run of the counter proof or the read proof from SymbiYosys's own status records."""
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
COUNTER_PROPERTIES = {f"g_counter[{i}].{check}" for i in range(len(COUNTERS)) for check in CHECKS}
COUNTER_PROPERTIES |= {"event_stage", "one_cause"}

READ_PROPERTIES = {
    "read_stage": "read stage",
    "reset_counters": "counters after a reset",
    "reset_events": "counter events after a reset",
    "first_read_clear": "no counter full for a read after a reset",
    "read_hold": "read data held",
    "id_read": "ID",
    "status_full": "STATUS bit 24",
    "status_fields": "STATUS other bits",
    "status_after_reset": "STATUS bit 24 after a reset",
}
READ_COVERS = {"id_reached", "full_reached", "after_reset_reached"}

# the checks that ECO 2 changes, which must fail on ECO 1's copy
REVISION_FAILURES = {"id_read", "status_full"}

EXPECTED = {"counters": COUNTER_PROPERTIES, "read": set(READ_PROPERTIES)}

# the proofs that each expectation applies to, and the name of the run in the messages
APPLIES = {"pass": {"counters", "read"}, "wrap": {"counters"}, "revision": {"read"}, "covered": {"read"}}
LABELS = {("pass", "counters"): "proof", ("wrap", "counters"): "proof-release", ("pass", "read"): "proof-eco2",
          ("revision", "read"): "proof-eco2-on-eco1", ("covered", "read"): "proof-eco2 covers"}

# sby's return codes
RC_PASS = 0
RC_FAIL = 2


def property_status(workdir, kind="ASSERT"):
    listing = subprocess.run(["sby", "--statusfmt", "csv", str(workdir)], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"no property status in {workdir}: {listing.stderr.strip()}")
    rows = {}
    for row in csv.DictReader(io.StringIO(listing.stdout)):
        if row["kind"] != kind:
            continue
        # fre_regs_proof.\g_counter[3].saturate
        name = row["name"].split(".", 1)[1].lstrip("\\")
        rows[name] = row
    return rows


def describe(name):
    if name.startswith("g_counter["):
        index = int(name[len("g_counter["):name.index("]")])
        return f"{name} ({COUNTERS[index]})"
    if name in READ_PROPERTIES:
        return f"{name} ({READ_PROPERTIES[name]})"
    return name


def trace_of(label, name, row):
    trace = Path(row["trace"]) if row["trace"] else None
    if trace is None or not trace.exists():
        sys.exit(f"{label}: {describe(name)} has no trace")
    return trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workdir", type=Path)
    parser.add_argument("--proof", choices=sorted(EXPECTED), default="counters",
                        help="counters: the counter harness; read: the ID and STATUS read harness")
    parser.add_argument("--expect", choices=list(APPLIES), required=True,
                        help="pass: every property proved; wrap: a counter's saturate check fails with a trace; "
                             "revision: the ID and STATUS bit 24 checks fail with traces and every other check "
                             "holds; covered: every cover is reached and no assertion fails")
    parser.add_argument("--rc", type=int, required=True, help="return code of sby")
    parser.add_argument("--log", type=Path, required=True, help="sby's printed output")
    args = parser.parse_args()
    if args.proof not in APPLIES[args.expect]:
        parser.error(f"--expect {args.expect} does not apply to the {args.proof} proof")
    label = LABELS[(args.expect, args.proof)]

    log = args.log.read_text(errors="replace").splitlines() if args.log.exists() else []
    print("\n".join(line for line in log if "summary:" in line or "DONE" in line))

    status_file = args.workdir / "status"
    if not status_file.exists():
        sys.exit(f"{args.workdir}: sby wrote no status, see {args.log}")
    words = status_file.read_text().split()
    verdict = words[0] if words else "NONE"
    if args.expect in ("pass", "covered") and (args.rc != RC_PASS or verdict != "PASS"):
        sys.exit(f"{label}: {verdict} (sby returned {args.rc}), see {args.log}")
    if args.expect in ("wrap", "revision") and (args.rc != RC_FAIL or verdict != "FAIL"):
        sys.exit(f"{label}: {verdict} (sby returned {args.rc}) instead of a failure, see {args.log}")

    # a cover run lists only its covers, and its PASS above means that no assertion failed on the way
    if args.expect == "covered":
        covers = property_status(args.workdir, "COVER")
        if set(covers) != READ_COVERS:
            sys.exit(f"{label}: covers {', '.join(sorted(covers))} instead of {', '.join(sorted(READ_COVERS))}")
        for name, row in sorted(covers.items()):
            if row["status"] != "PASS":
                sys.exit(f"{label}: {name} not reached ({row['status']})")
            print(f"{label}: {name} reached at step {row['depth']}, trace {trace_of(label, name, row)}")
        return

    expected = EXPECTED[args.proof]
    rows = property_status(args.workdir)
    missing = sorted(expected - set(rows))
    if missing:
        sys.exit(f"{args.workdir}: {len(missing)} properties missing from the run, first {missing[0]}")
    extra = sorted(set(rows) - expected)
    if extra:
        sys.exit(f"{args.workdir}: properties not known to this check: {', '.join(extra)}")

    if args.expect == "pass":
        open_rows = [name for name, row in rows.items() if row["status"] != "PASS"]
        if open_rows:
            sys.exit(f"{label}: not proved: {', '.join(describe(name) for name in sorted(open_rows))}")
        print(f"{label}: PASS, {len(rows)} of {len(expected)} properties proved")
        return

    failed = {name: row for name, row in rows.items() if row["status"] == "FAIL"}
    if not failed:
        sys.exit(f"{label}: sby reported FAIL but no failed property")

    if args.expect == "revision":
        # a bounded run, so each failure is a counterexample and every other check held to the depth
        if set(failed) != REVISION_FAILURES:
            sys.exit(f"{label}: failed {', '.join(describe(name) for name in sorted(failed))} instead of "
                     f"{', '.join(describe(name) for name in sorted(REVISION_FAILURES))}")
        held = {name: row for name, row in rows.items() if name not in failed}
        unchecked = sorted(name for name, row in held.items() if row["status"] != "PASS")
        if unchecked:
            sys.exit(f"{label}: not checked to the depth: {', '.join(describe(name) for name in unchecked)}")
        for name, row in sorted(failed.items()):
            print(f"{label}: expected failure, {describe(name)} at step {row['depth']}, "
                  f"{row['location']}, trace {trace_of(label, name, row)}")
        steps = sorted({row["depth"] for row in held.values()})
        print(f"{label}: the other {len(held)} properties held to step {', '.join(steps)}")
        return

    # the release RTL must fail, and only at a wrap
    other = [name for name in failed if not name.endswith(".saturate")]
    if other:
        sys.exit(f"{label}: failures other than a wrap: {', '.join(describe(name) for name in sorted(other))}")
    for name, row in sorted(failed.items()):
        trace = Path(row["trace"]) if row["trace"] else None
        if trace is None or not trace.exists():
            sys.exit(f"{label}: {describe(name)} failed without a counterexample trace")
        print(f"{label}: expected failure, {describe(name)} at step {row['depth']}, "
              f"{row['location']}, trace {trace}")


if __name__ == "__main__":
    main()
