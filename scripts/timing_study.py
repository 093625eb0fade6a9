#!/usr/bin/env python3
"""Setup and hold of a sign-off run by unit and by class of path, with the worst paths and the Vt mix, as rst."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys
from pathlib import Path

# row kinds that sign-off's timing session writes to sta.tsv
KNOWN_ROWS = {
    "sdc", "warning", "included", "call", "pin_latency", "no_view", "cell_arc", "cell", "unannotated",
    "loaded", "slack", "worst", "clock", "derived", "sink", "register", "nearest", "width", "reference",
    "origin", "port", "macro_pin", "pad", "diode", "end",
}
SETUP_ROLES = {"setup", "output setup", "recovery", "clock gating setup", "latch setup"}
HOLD_ROLES = {"hold", "output hold", "removal", "clock gating hold", "latch hold"}

# The accept decision is the lookup's choice in the decision cycle (frag_issue, or reclaim_issue before
# it) to admit, drop or stall the fragment in stage 2, and the input port's choice to take a word
# (accept) and where to put it. These are the registers and clock gate enables that the decision
# loads at the same edge.
ACCEPT_ENDPOINTS = [
    r"u_lookup\.(admit_valid|admit_kind\[\d+\]|admit_cause\[\d+\]|admit_ctx\[\d+\]|admit_allocated"
    r"|act_fragment|act_allocate|s2_valid|context_wait)\$\S*/D",
    r"u_lookup\.u_reclaim\.(busy|busy_ctx\[\d+\])\$\S*/D",
    r"u_lookup\.u_admit_gate\.u_cell/ENA",
    r"u_in_port\.(ready_q|skid_valid|head_valid|between|fragment_pulse)\$\S*/D",
    r"u_in_port\.u_(head|skid)_gate\.u_cell/ENA",
]
ACCEPT = re.compile("|".join(f"(?:{pattern})" for pattern in ACCEPT_ENDPOINTS))
ACCEPT_NOTE = (
    "The accept decision is taken in one cycle by the lookup (``frag_issue`` and ``reclaim_issue``) and "
    "by the input port (``accept``). Its class holds the endpoints that the decision loads: in "
    "``u_lookup`` the D pins of ``admit_valid``, ``admit_kind``, ``admit_cause``, ``admit_ctx``, "
    "``admit_allocated``, ``act_fragment``, ``act_allocate``, ``s2_valid``, ``context_wait`` and "
    "``u_reclaim.busy``/``busy_ctx`` with the enable of ``u_admit_gate``, and in ``u_in_port`` the D pins "
    "of ``ready_q``, ``skid_valid``, ``head_valid``, ``between`` and ``fragment_pulse`` with the enables "
    "of ``u_head_gate`` and ``u_skid_gate``. These endpoints count in this class only, ahead of the "
    "clock gate and port classes."
)
GATE_NAME = re.compile(r"(^|\.)u_gate(\.|$)|_gate(\.|$)")


class StudyError(Exception):
    pass


def fail(message):
    raise StudyError(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is no finite number")
    return value


def read_rows(path):
    """Rows of a tab-separated table that must close with an 'end' row."""
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    ended = False
    with path.open() as table:
        for line_number, line in enumerate(table, 1):
            if ended:
                fail(f"{path} line {line_number}: rows after the end row")
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
                continue
            rows.append((line_number, fields))
    if not ended:
        fail(f"{path} stops after {len(rows)} rows without its end row, so it is cut short")
    return rows


def read_session(path):
    """Endpoints, worst slacks, cells, ports, macro pins and clock references of one sta.tsv."""
    session = {
        "ends": {"max": {}, "min": {}}, "worst": {}, "cells": {}, "ports": {}, "macro_pins": set(),
        "references": {}, "registers": set(),
    }
    for line_number, fields in read_rows(path):
        where = f"{path} line {line_number}"
        kind = fields[0]
        if kind not in KNOWN_ROWS:
            fail(f"{where}: unknown row kind '{kind}'")
        if kind == "slack":
            if len(fields) != 7:
                fail(f"{where}: a slack row has 7 fields, this one {len(fields)}")
            _, side, role, port_flag, slack, endpoint, startpoint = fields
            if side not in ("max", "min") or port_flag not in ("0", "1") or not endpoint:
                fail(f"{where}: unreadable slack row")
            if role not in (SETUP_ROLES if side == "max" else HOLD_ROLES):
                fail(f"{where}: check role '{role}' is not known on the {side} side")
            value = number(slack, where)
            known = session["ends"][side].get(endpoint)
            if known is None or value < known[0]:
                session["ends"][side][endpoint] = (value, startpoint, role, port_flag == "1")
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                fail(f"{where}: unreadable worst row")
            session["worst"][fields[1]] = number(fields[2], where)
        elif kind == "cell":
            if len(fields) < 3:
                fail(f"{where}: a cell row names no instance")
            for instance in fields[3:]:
                session["cells"][instance] = fields[1]
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                fail(f"{where}: unreadable port row")
            session["ports"][fields[1]] = fields[2]
        elif kind == "macro_pin":
            if len(fields) != 2:
                fail(f"{where}: unreadable macro pin row")
            session["macro_pins"].add(fields[1])
        elif kind == "reference":
            if len(fields) != 4:
                fail(f"{where}: unreadable reference row")
            session["references"][fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "register":
            if len(fields) < 3:
                fail(f"{where}: unreadable register row")
            if fields[2] == "0":
                session["registers"].add(fields[1].rsplit("/", 1)[0])
    for side in ("max", "min"):
        if not session["ends"][side]:
            fail(f"{path} holds no {side} slack rows")
        if side not in session["worst"]:
            fail(f"{path} has no worst row for {side}")
        lowest = min(end[0] for end in session["ends"][side].values())
        if abs(lowest - session["worst"][side]) > 1e-6:
            fail(f"{path}: the worst {side} slack row says {session['worst'][side]:.6f} ns, the endpoints give "
                 f"{lowest:.6f} ns")
    if not session["ports"] or not session["cells"] or not session["macro_pins"]:
        fail(f"{path} lacks its port, cell or macro pin rows")
    return session


def read_study(path):
    """The worst paths and the cells by Vt that flow/timing_study.tcl wrote."""
    study = {"paths": [], "vt": {}}
    for line_number, fields in read_rows(path):
        where = f"{path} line {line_number}"
        kind = fields[0]
        if kind == "source":
            if len(fields) < 4:
                fail(f"{where}: unreadable source row")
            study["def"], study["spef"], study["sdc"] = fields[1], fields[2], fields[3:]
        elif kind in ("worst", "tns"):
            if len(fields) != 3 or fields[1] != "max":
                fail(f"{where}: unreadable {kind} row")
            study[kind] = number(fields[2], where)
        elif kind == "path":
            if len(fields) != 12:
                fail(f"{where}: a path row has 12 fields, this one {len(fields)}")
            rank, slack, start, end, depth, r, l, sl, other, launch, cells = fields[1:]
            counts = [int(number(value, where)) for value in (depth, r, l, sl, other)]
            masters = cells.split()
            if counts[0] != len(masters) or sum(counts[1:]) != len(masters):
                fail(f"{where}: the depth and Vt counts do not match the cells of the path")
            study["paths"].append({
                "rank": int(number(rank, where)), "slack": number(slack, where), "start": start, "end": end,
                "depth": counts[0], "vt": dict(zip(("R", "L", "SL", "other"), counts[1:])), "launch": launch,
                "cells": masters,
            })
        elif kind == "vt":
            if len(fields) != 3 or fields[1] not in ("R", "L", "SL"):
                fail(f"{where}: unreadable vt row")
            study["vt"][fields[1]] = int(number(fields[2], where))
        else:
            fail(f"{where}: unknown row kind '{kind}'")
    for key in ("def", "worst", "tns"):
        if key not in study:
            fail(f"{path} has no {key} row")
    if len(study["paths"]) != 20 or [path_row["rank"] for path_row in study["paths"]] != list(range(1, 21)):
        fail(f"{path} holds {len(study['paths'])} paths, not ranks 1 to 20")
    if set(study["vt"]) != {"R", "L", "SL"}:
        fail(f"{path} lacks cell counts for some Vt")
    return study


def signed_digest(report, layout):
    """The layout's SHA-256 as sign-off recorded it, held against the file as it stands."""
    recorded = {Path(name).resolve(): value for name, value in report.get("inputs", {}).items()}
    if Path(layout).resolve() not in recorded:
        fail(f"sign-off's report lists no input {layout}")
    digest = hashlib.sha256()
    with open(layout, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded[Path(layout).resolve()]:
        fail(f"{layout} has changed since sign-off timed it")
    return digest.hexdigest()


def port_groups(ports):
    """A label for each port: its direction and the prefix of its name, or the name where it stands alone."""
    base = {name: re.sub(r"\[\d+\]$", "", name) for name in ports}
    members = collections.defaultdict(set)
    for name, direction in ports.items():
        members[(direction, base[name].split("_")[0])].add(base[name])
    labels = {}
    for name, direction in ports.items():
        group = members[(direction, base[name].split("_")[0])]
        labels[name] = next(iter(group)) if len(group) == 1 else base[name].split("_")[0] + "_*"
    return labels


def classify(endpoint, startpoint, session, port_labels):
    instance, _, pin = endpoint.rpartition("/")
    if ACCEPT.fullmatch(endpoint):
        return "accept decision"
    if instance and pin in ("ENA", "SE") and (session["cells"].get(instance, "").startswith("ICG")
                                              or GATE_NAME.search(instance)):
        return "clock gate enable"
    if endpoint in session["macro_pins"]:
        return "memory input"
    if startpoint in session["macro_pins"]:
        return "memory output"
    if startpoint in session["ports"]:
        return f"input {port_labels[startpoint]} to register"
    if endpoint in session["ports"]:
        return f"register to output {port_labels[endpoint]}"
    if instance in session["registers"] and startpoint.rpartition("/")[0] in session["registers"]:
        return "register to register"
    fail(f"no class fits the path from {startpoint} to {endpoint}")


def unit_of(endpoint, session):
    if endpoint in session["ports"]:
        return "ports"
    instance = endpoint.rpartition("/")[0]
    return instance.split(".")[0] if "." in instance else "top level"


def summarize(ends):
    failing = [value for value, *_ in ends if value < 0]
    return {
        "count": len(ends),
        "failing": len(failing),
        "tns": sum(failing),
        "worst": min((value for value, *_ in ends), default=None),
    }


def ps(value, signed=True):
    if value is None:
        return "none"
    return f"{1000 * value:+.1f}" if signed else f"{1000 * value:.1f}"


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def grouped_table(key_name, setup_groups, hold_groups):
    """Setup and hold of the endpoints in groups, the worst setup first."""
    rows = []
    for name in by_worst(set(setup_groups) | set(hold_groups), setup_groups):
        late = summarize(setup_groups.get(name, []))
        early = summarize(hold_groups.get(name, []))
        rows.append([
            name, f"{late['count']:,}", f"{late['failing']:,}", ps(late["tns"], False) if late["count"] else "none",
            ps(late["worst"]), f"{early['failing']:,}", ps(early["worst"]),
        ])
    return table([key_name, "setup endpoints", "failing setup", "setup TNS (ps)", "setup worst (ps)",
                  "failing hold", "hold worst (ps)"], rows)


def groups_of(ends, key):
    groups = collections.defaultdict(list)
    for endpoint, end in ends.items():
        groups[key(endpoint, end)].append(end)
    return dict(groups)


def by_worst(names, groups):
    return sorted(names, key=lambda name: (summarize(groups[name])["worst"] if name in groups else math.inf, name))


def histogram(setup):
    slacks = sorted(value for value, *_ in setup.values())
    low = math.floor(slacks[0] * 1000 / 25) * 25
    rows = []
    cumulative = 0
    for start in range(low, 100, 25):
        count = sum(1 for value in slacks if start <= value * 1000 < start + 25)
        cumulative += count
        rows.append([f"{start:+d} to {start + 25:+d}", f"{count:,}", f"{cumulative:,}"])
    above = sum(1 for value in slacks if value * 1000 >= 100)
    rows.append(["+100 and over", f"{above:,}", f"{cumulative + above:,}"])
    if cumulative + above != len(slacks):
        fail("the histogram's bins do not add up to the endpoints")
    return table(["setup slack (ps)", "endpoints", "cumulative"], rows)


def cell_types(cells):
    counts = collections.Counter(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell) for cell in cells)
    return ", ".join(f"{name} {count}" if count > 1 else name for name, count in counts.most_common())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--paths", required=True, help="table of flow/timing_study.tcl")
    parser.add_argument("--out", required=True, help="rst fragment to write")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--tolerance-ps", type=float, default=0.5,
                        help="largest difference between the study's slack and sign-off's")
    args = parser.parse_args()

    run = Path(args.run)
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is no JSON ({error})")
    slow = read_session(run / "timing" / args.mode / args.setup_corner / "sta.tsv")
    fast = read_session(run / "timing" / args.mode / args.hold_corner / "sta.tsv")
    study = read_study(Path(args.paths))
    setup = slow["ends"]["max"]
    hold = fast["ends"]["min"]
    port_labels = port_groups(slow["ports"])

    # the study's session must time the layout as sign-off did
    digest = signed_digest(report, study["def"])
    tolerance = args.tolerance_ps / 1000
    if abs(study["worst"] - slow["worst"]["max"]) > tolerance:
        fail(f"the study's worst setup slack {ps(study['worst'])} ps differs from sign-off's "
             f"{ps(slow['worst']['max'])} ps")
    setup_tns = sum(value for value, *_ in setup.values() if value < 0)
    if abs(study["tns"] - setup_tns) > max(tolerance, 1e-4 * abs(setup_tns)):
        fail(f"the study's setup TNS {ps(study['tns'])} ps differs from sign-off's {ps(setup_tns)} ps")
    for path_row in study["paths"]:
        if path_row["end"] not in setup:
            fail(f"path {path_row['rank']} ends at {path_row['end']}, which sign-off did not time")
        if abs(path_row["slack"] - setup[path_row["end"]][0]) > tolerance:
            fail(f"path {path_row['rank']} to {path_row['end']}: {ps(path_row['slack'])} ps, sign-off "
                 f"{ps(setup[path_row['end']][0])} ps")

    late = summarize(setup.values())
    early = summarize(hold.values())
    lines = [
        f"Sign-off run ``{run.name}`` timed the layout ``{study['def']}`` ({digest[:8]}) in mode ``{args.mode}`` "
        "with the constraints "
        + ", ".join(f"``{Path(sdc).name}``" for sdc in study["sdc"])
        + f", setup at {args.setup_corner} and hold at {args.hold_corner}. Each endpoint counts once, with its "
        "worst path. The worst paths and the cells by Vt come from ``flow/timing_study.tcl``, run on the "
        "same layout, parasitics and constraints. Its worst setup slack and the slack of each of its paths "
        f"agree with sign-off's within {args.tolerance_ps} ps, and its setup TNS within 0.01%.",
        "",
    ]
    lines += table(["check", "endpoints", "failing", "TNS (ps)", "WNS (ps)"], [
        [f"setup at {args.setup_corner}", f"{late['count']:,}", f"{late['failing']:,}", ps(late["tns"], False),
         ps(late["worst"])],
        [f"hold at {args.hold_corner}", f"{early['count']:,}", f"{early['failing']:,}", ps(early["tns"], False),
         ps(early["worst"])],
    ])

    def unit(endpoint, end):
        return unit_of(endpoint, slow)

    lines += ["By unit", "-------", ""]
    lines += ["Units are the first level of the hierarchy, and ports have a row of their own.", ""]
    lines += grouped_table("unit", groups_of(setup, unit), groups_of(hold, unit))

    lines += ["By class", "--------", ""]
    references = [f"{clock} {1000 * arrival:.0f} ps" for clock, (_, arrival) in sorted(slow["references"].items())]
    lines += [
        "A class is taken from the endpoint and the start of its worst path, in this order: the accept "
        "decision, clock gate enables (ENA or SE of an ICG cell), memory inputs (an endpoint on a macro pin), "
        "memory outputs (a path from a macro pin), paths from input ports and to output ports by direction and "
        "name prefix, and register to register. A memory output that is not the worst path to its endpoint "
        "is counted under that path's class. Port delays count from the mean clock arrival at the registers, "
        f"which sign-off puts at {', '.join(references)} at {args.setup_corner}.",
        "",
        ACCEPT_NOTE,
        "",
    ]
    lines += grouped_table(
        "class",
        groups_of(setup, lambda endpoint, end: classify(endpoint, end[1], slow, port_labels)),
        groups_of(hold, lambda endpoint, end: classify(endpoint, end[1], fast, port_labels)))

    lines += ["Setup slack histogram", "---------------------", ""]
    lines += [f"Endpoints at {args.setup_corner} in bins of 25 ps from the worst to +100 ps.", ""]
    lines += histogram(setup)

    lines += ["Worst setup paths", "-----------------", ""]
    lines += [
        f"The 20 worst setup paths at {args.setup_corner}, one for each endpoint. Depth counts the cells of the "
        "data path after the launching register, macro or port, buffers and inverters included.",
        "",
    ]
    rows = []
    for path_row in study["paths"]:
        vt = path_row["vt"]
        mix = f"{vt['R']}/{vt['L']}/{vt['SL']}" + (f" (+{vt['other']} other)" if vt["other"] else "")
        rows.append([
            str(path_row["rank"]), ps(path_row["slack"]), f"``{path_row['start']}``", f"``{path_row['end']}``",
            str(path_row["depth"]), mix, cell_types(path_row["cells"]),
        ])
    lines += table(["rank", "slack (ps)", "start", "end", "depth", "R/L/SL", "cell types"], rows)
    path_vt = collections.Counter()
    for path_row in study["paths"]:
        path_vt.update(path_row["vt"])
    path_cells = sum(path_row["depth"] for path_row in study["paths"])
    depths = sorted(path_row["depth"] for path_row in study["paths"])

    lines += ["Cells by threshold voltage", "--------------------------", ""]
    total = sum(study["vt"].values())
    lines += [
        f"All standard cells of the layout with ties and spares, without fillers, taps and macros, against the "
        f"cells of the 20 worst paths (depth {depths[0]} to {depths[-1]}, median "
        f"{depths[len(depths) // 2]}).",
        "",
    ]
    names = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
    rows = [[names[kind], f"{study['vt'][kind]:,}", f"{100 * study['vt'][kind] / total:.1f}%",
             f"{path_vt[kind]:,}", f"{100 * path_vt[kind] / path_cells:.1f}%"] for kind in ("R", "L", "SL")]
    rows.append(["all", f"{total:,}", "100%", f"{path_cells:,}", "100%"])
    lines += table(["Vt", "layout cells", "share", "cells on the worst paths", "share"], rows)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"timing study: setup {ps(late['worst'])} ps, {late['failing']} failing, TNS {ps(late['tns'], False)} ps "
          f"at {args.setup_corner}; hold {ps(early['worst'])} ps at {args.hold_corner}; {args.out}")


if __name__ == "__main__":
    try:
        main()
    except StudyError as error:
        sys.exit(f"timing study error: {error}")
