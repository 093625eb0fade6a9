#!/usr/bin/env python3
"""Power of a signed-off layout by group, and the clock gating figures, as tables for a run record.

Reads the tables that flow/power_breakdown.tcl wrote (instances.tsv, gates.tsv) and sign-off's
report.json, whose power figure the groups must add up to. Macros count twice: what their Liberty
views give on the workload, and the fixed power that the specification's limits add for each.
"""
import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = [
    ("clock_trunk", "clock trunk (root, branch and tap buffers)"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("memory_clock_buffer", "memory clock buffers"),
    ("register_clock", "registers, clock pins"),
    ("register_data", "registers, data"),
    ("combinational", "combinational logic"),
    ("hold_buffer", "hold buffers"),
    ("macro_clock", "macros, clock pins"),
    ("macro", "macros, other pins and leakage"),
    ("macro_fixed", "macros, fixed power of the limits"),
]


def fixed_macro_power(config):
    """The specification's fixed power for each macro, from the configuration and what it includes."""
    table = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        table.update(data.get("power", {}).get("macro_mw", {}))
        if "include" in data:
            pending.append(Path(data["include"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of flow/power_breakdown.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--config", default="signoff/fre.toml")
    parser.add_argument("--groups", type=int, default=12, help="gated groups to list")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    figures = report["figures"]
    if "power_mw" not in figures:
        sys.exit("power breakdown: the report has no power figure")
    fixed = fixed_macro_power(args.config)

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    register_count = 0
    free_running = collections.defaultdict(lambda: [0, 0.0])
    with open(Path(args.dir) / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            kind = row["class"]
            if kind == "physical" and row["cell"].startswith("TIE"):
                kind = "combinational"  # tables of an earlier version of the session script
            if kind == "physical":
                if abs(values[3]) > 1e-9:
                    sys.exit(f"power breakdown: physical cell {row['instance']} draws {values[3]} mW")
                continue
            if kind == "register":
                register_count += 1
                clock = float(row["clock_pin_w"]) * 1e3
                if not row["gate"]:
                    unit = row["instance"].split(".")[0] if "." in row["instance"] else "(top)"
                    free_running[unit][0] += 1
                    free_running[unit][1] += clock
                sums["register_clock"][0] += 1
                sums["register_clock"][1] += clock
                sums["register_clock"][4] += clock
                data = sums["register_data"]
                data[0] += 1
                data[1] += values[0] - clock
                data[2] += values[1]
                data[3] += values[2]
                data[4] += values[3] - clock
                continue
            if kind == "macro":
                if row["cell"] not in fixed:
                    sys.exit(f"power breakdown: no fixed power is set for macro {row['cell']}")
                sums["macro_fixed"][0] += 1
                sums["macro_fixed"][4] += fixed[row["cell"]]
                clock = float(row["clock_pin_w"]) * 1e3
                sums["macro_clock"][0] += 1
                sums["macro_clock"][1] += clock
                sums["macro_clock"][4] += clock
                values[0] -= clock
                values[3] -= clock
            if kind not in dict(GROUPS):
                sys.exit(f"power breakdown: unknown class {kind} of {row['instance']}")
            entry = sums[kind]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    total = sum(entry[4] for entry in sums.values())
    signed = figures["power_mw"]
    if abs(total - signed) > 0.01:
        sys.exit(f"power breakdown: the groups add up to {total:.3f} mW, sign-off reports {signed:.3f} mW")

    clock_network = sum(sums[key][4] for key in ("clock_trunk", "clock_tree", "clock_gate", "memory_clock_buffer"))
    print(f"Power on the workload at TT: {signed:.2f} mW (groups add up to {total:.3f} mW).\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - group\n     - cells\n     - internal mW\n     - switching mW\n     - leakage mW\n     - total mW\n     - share")
    for key, title in GROUPS:
        count, internal, switching, leakage, power = sums[key]
        print(f"   * - {title}\n     - {count:,}\n     - {internal:.2f}\n     - {switching:.2f}\n     - {leakage:.2f}"
              f"\n     - {power:.2f}\n     - {100 * power / signed:.1f}%")
    print(f"\nClock network (trunk, tree, gates, memory buffers): {clock_network:.2f} mW; with the registers' clock"
          f" pins {clock_network + sums['register_clock'][4]:.2f} mW.\n")

    # clock gating
    gates = []
    with open(Path(args.dir) / "gates.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            gates.append((row["gate"], int(row["registers"]), float(row["enable_duty"])))
    gated = sum(count for _, count, _ in gates)
    print(f"Clock gates: {len(gates):,}; registers behind a gate: {gated:,} of {register_count:,}"
          f" ({100 * gated / register_count:.1f}%).\n")
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, count, duty in gates:
        group = re.sub(r"\[\d+\]", "[*]", name)
        group = re.sub(r"\.u_cell$", "", group)
        entry = groups[group]
        entry[0] += 1
        entry[1] += count
        entry[2] += count * duty
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - gated group\n     - gates\n     - registers\n     - enable high (register-weighted)")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    shown = ranked[: args.groups] + [item for item in ranked[args.groups:] if item[0].startswith(("u_in_port", "u_realign"))]
    for group, (count, registers, weighted) in shown:
        duty = weighted / registers if registers else 0.0
        print(f"   * - ``{group}``\n     - {count}\n     - {registers:,}\n     - {100 * duty:.1f}%")

    print("\nRegisters on the free-running clock, by unit:\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - unit\n     - registers\n     - clock pins mW")
    for unit, (count, power) in sorted(free_running.items(), key=lambda item: -item[1][1]):
        print(f"   * - ``{unit}``\n     - {count:,}\n     - {power:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
