#!/usr/bin/env python3
"""Compare the ECO's endpoint slacks (eco_correlation.tcl) with sign-off's, by class of path."""

import argparse
import math
import os
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLASSES = ["reg-to-reg", "scan hop", "clock-gate enable", "memory gate enable", "port", "memory input",
           "partition pin"]

ECO_FIELDS = {
    "setup": ["endpoint", "startpoint", "slack_ps", "endpoint_cell", "startpoint_cell"],
    "hold": ["endpoint", "startpoint", "slack_ps", "endpoint_cell", "startpoint_cell"],
    "hop": ["endpoint", "startpoint", "slack_ps", "buffers", "buffer_ps", "start_ps", "cell_ps", "wire_ps",
            "launch_ps", "capture_ps", "crpr_ps", "hold_time_ps", "distance_um"],
}
TEXT_FIELDS = {"endpoint", "startpoint", "endpoint_cell", "startpoint_cell"}


class InputError(Exception):
    pass


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if math.isnan(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        return handle.read().split("\n")


def read_eco(path):
    """Rows of the ECO's TSV by record, and the memories' clock gates. Every line must parse."""
    rows = {record: [] for record in ECO_FIELDS}
    gates = set()
    ended = None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if line == "":
            continue
        if ended is not None:
            raise InputError(f"{where}: line after the end record")
        fields = line.split("\t")
        record = fields[0]
        if record == "record":
            continue
        if record == "end":
            if len(fields) != 4:
                raise InputError(f"{where}: cannot parse the end record")
            ended = tuple(int(parse_number(text, where)) for text in fields[1:])
            continue
        if record == "memory_gate":
            if len(fields) != 2 or not fields[1]:
                raise InputError(f"{where}: cannot parse the memory_gate record")
            gates.add(fields[1])
            continue
        if record not in ECO_FIELDS:
            raise InputError(f"{where}: unknown record '{record}'")
        names = ECO_FIELDS[record]
        if len(fields) != len(names) + 1:
            raise InputError(f"{where}: {len(fields)} fields, {record} has {len(names) + 1}")
        row = {}
        for name, text in zip(names, fields[1:]):
            row[name] = text if name in TEXT_FIELDS else parse_number(text, where)
        rows[record].append(row)
    if ended is None:
        raise InputError(f"{path}: no end record, the file is incomplete")
    if ended != (len(rows["setup"]) + len(rows["hold"]), len(rows["hop"]), len(gates)):
        raise InputError(f"{path}: the end record counts {ended}, the file holds "
                         f"{len(rows['setup']) + len(rows['hold'])} slacks, {len(rows['hop'])} hops "
                         f"and {len(gates)} memory gates")
    if not rows["setup"] or not rows["hold"]:
        raise InputError(f"{path}: no setup or no hold slacks")
    return rows, gates


def read_signoff(path):
    """Worst slack (ps) per endpoint and side from sign-off's sta.tsv."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if line == "":
            continue
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise InputError(f"{where}: cannot parse the worst record")
            worst[fields[1]] = 1000.0 * parse_number(fields[2], where)
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise InputError(f"{where}: cannot parse the slack record")
            side, endpoint = fields[1], fields[5]
            slack = 1000.0 * parse_number(fields[4], where)
            if endpoint not in slacks[side] or slack < slacks[side][endpoint]:
                slacks[side][endpoint] = slack
    if not ended:
        raise InputError(f"{path}: no end record, the file is incomplete")
    for side, table in slacks.items():
        if not table:
            raise InputError(f"{path}: no {side} slacks")
        if side not in worst or abs(min(table.values()) - worst[side]) > 0.001:
            raise InputError(f"{path}: the {side} slacks do not reach the worst record")
    return slacks


def classify(row, memory_gates):
    end_cell, start_cell = row["endpoint_cell"], row["startpoint_cell"]
    instance, _, pin = row["endpoint"].rpartition("/")
    if end_cell.startswith("fake"):
        return "memory input"
    if end_cell.startswith("ICG") and instance in memory_gates:
        return "memory gate enable"
    if "port" in (end_cell, start_cell):
        return "port"
    if not STD_CELL.search(end_cell) or not (STD_CELL.search(start_cell) or start_cell.startswith("fake")):
        return "partition pin"
    if pin == "SI" and FLOP.match(start_cell):
        return "scan hop"
    if end_cell.startswith("ICG"):
        return "clock-gate enable"
    return "reg-to-reg"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def join(eco_rows, memory_gates, signoff):
    """Matched rows with the class and both slacks, and the unmatched counts."""
    eco = {}
    for row in eco_rows:
        if row["endpoint"] not in eco or row["slack_ps"] < eco[row["endpoint"]]["slack_ps"]:
            eco[row["endpoint"]] = row
    matched = []
    for endpoint, row in eco.items():
        if endpoint in signoff:
            matched.append((classify(row, memory_gates), signoff[endpoint], row["slack_ps"]))
    eco_only = len(eco) - len(matched)
    signoff_only = len([endpoint for endpoint in signoff if endpoint not in eco])
    return matched, eco_only, signoff_only


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def compare(title, eco_rows, memory_gates, signoff, near):
    matched, eco_only, signoff_only = join(eco_rows, memory_gates, signoff)
    if not matched:
        raise InputError(f"{title}: no endpoint is in both files")
    rows = []
    for name in CLASSES:
        for label, limit in (("all", math.inf), (f"< {near:g} ps", near)):
            picked = [(sign, eco) for kind, sign, eco in matched if kind == name and sign < limit]
            if not picked:
                if label == "all":
                    break
                rows.append([name, label, 0, "", "", "", "", "", ""])
                continue
            deltas = [sign - eco for sign, eco in picked]
            rows.append([name, label, len(picked), f"{sum(deltas) / len(deltas):+.1f}", f"{min(deltas):+.1f}",
                         f"{percentile(deltas, 0.01):+.1f}", f"{max(deltas):+.1f}",
                         f"{min(sign for sign, _ in picked):.1f}", f"{min(eco for _, eco in picked):.1f}"])
    print(title)
    print("-" * len(title))
    print()
    print(table(["Class", "Endpoints", "Count", "Mean", "Min", "1st pct", "Max", "Worst sign-off",
                 "Worst ECO"], rows))
    print()
    print(f"Matched {len(matched)} endpoints. Sign-off only: {signoff_only}. ECO only: {eco_only}.")
    print()


def scan_hops(eco_hops, signoff, margin, repair_margin, listed, late_derate):
    """Hold of the scan hops with their hold buffers taken out.

    Both clock latencies are late arrivals at the fast corner, and the
    nominal skew takes the late derate out of their difference.
    """
    if not eco_hops:
        raise InputError("the shift-mode ECO file holds no scan hops")
    hops = []
    missing = 0
    for hop in eco_hops:
        if hop["endpoint"] not in signoff:
            missing += 1
            continue
        slack = signoff[hop["endpoint"]]
        hops.append(dict(hop, signoff_ps=slack, bare_ps=slack - hop["buffer_ps"],
                         nominal_ps=(hop["capture_ps"] - hop["launch_ps"]) / late_derate))
    buffered = [hop for hop in hops if hop["buffers"] > 0]
    failing = sorted((hop for hop in buffered if hop["bare_ps"] < margin), key=lambda hop: hop["bare_ps"])
    passing = len(buffered) - len(failing)
    clear = len([hop for hop in buffered if hop["bare_ps"] >= repair_margin])

    title = "Scan hops without their hold buffers (shift, FF)"
    print(title)
    print("-" * len(title))
    print()
    rows = [["Scan hops matched", len(hops)], ["Hops with hold buffers", len(buffered)],
            ["Hold buffers on them", int(sum(hop["buffers"] for hop in buffered))],
            [f"Would pass bare at {margin:g} ps", passing], [f"Would fail bare at {margin:g} ps", len(failing)],
            [f"Would pass bare at {repair_margin:g} ps (the ECO's margin)", clear]]
    if failing:
        deficits = [margin - hop["bare_ps"] for hop in failing]
        rows += [["Failing by, mean (ps)", f"{sum(deficits) / len(deficits):.1f}"],
                 ["Failing by, most (ps)", f"{max(deficits):.1f}"]]
    print(table(["Item", "Value"], rows))
    print()
    print(f"Hops of the ECO file missing from sign-off: {missing}.")
    print()
    if not failing:
        return

    # Causes of the failing hops
    rows = []
    for low, high in ((-math.inf, 10.0), (10.0, 20.0), (20.0, 40.0), (40.0, math.inf)):
        group = [hop for hop in failing if low <= hop["nominal_ps"] < high]
        label = (f"under {high:g} ps" if low == -math.inf else
                 f"{low:g} ps and more" if high == math.inf else f"{low:g} to {high:g} ps")
        if not group:
            rows.append([label, 0, "", "", "", "", ""])
            continue
        rows.append([label, len(group)] + [f"{sum(value(hop) for hop in group) / len(group):.1f}" for value in (
            lambda hop: hop["nominal_ps"], lambda hop: margin - hop["bare_ps"], lambda hop: hop["hold_time_ps"],
            lambda hop: hop["wire_ps"], lambda hop: hop["distance_um"])])
    print(table(["Nominal skew", "Failing hops", "Nominal", "Short by", "Hold time", "Wires", "Distance um"], rows))
    print()

    blocks = {}
    for hop in failing:
        block = hop["startpoint"].rsplit("/", 1)[0].rsplit(".", 1)[0]
        blocks.setdefault(block, []).append(hop)
    rows = [[block, len(group), f"{sum(hop['launch_ps'] for hop in group) / len(group):.1f}",
             f"{sum(hop['capture_ps'] for hop in group) / len(group):.1f}",
             f"{sum(hop['nominal_ps'] for hop in group) / len(group):.1f}"]
            for block, group in sorted(blocks.items(), key=lambda item: -len(item[1]))[:listed]]
    print(table(["Launching block", "Failing hops", "Launch clock", "Capture clock", "Nominal skew"], rows))
    print()

    rows = [[hop["startpoint"], hop["endpoint"], int(hop["buffers"]), f"{hop['signoff_ps']:.1f}",
             f"{hop['buffer_ps']:.1f}", f"{hop['bare_ps']:.1f}", f"{hop['launch_ps']:.1f}",
             f"{hop['capture_ps']:.1f}", f"{hop['nominal_ps']:.1f}", f"{hop['wire_ps']:.1f}",
             f"{hop['distance_um']:.1f}"]
            for hop in failing[:listed]]
    print(table(["Launch", "Capture (SI)", "Buffers", "Sign-off", "Buffer delay", "Bare", "Launch clock",
                 "Capture clock", "Nominal skew", "Wires", "Distance um"], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco-flow", required=True, help="ECO TSV in the flow's mode")
    parser.add_argument("--eco-shift", required=True, help="ECO TSV in mode shift")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--hold-near", type=float, default=100.0, help="near-critical hold (ps)")
    parser.add_argument("--setup-near", type=float, default=200.0, help="near-critical setup (ps)")
    parser.add_argument("--margin", type=float, default=0.0, help="hold margin for bare scan hops (ps)")
    parser.add_argument("--repair-margin", type=float, default=19.0, help="the ECO's hold margin (ps)")
    parser.add_argument("--listed", type=int, default=15, help="failing hops listed")
    parser.add_argument("--late-derate", type=float, default=1.05, help="the SDC's late derate")
    options = parser.parse_args()

    try:
        flow, flow_gates = read_eco(options.eco_flow)
        shift, shift_gates = read_eco(options.eco_shift)
        if flow_gates != shift_gates:
            raise InputError("the two ECO files name different memory clock gates")
        timing = os.path.join(options.signoff, "timing")
        func_ff = read_signoff(os.path.join(timing, "func", "FF", "sta.tsv"))
        shift_ff = read_signoff(os.path.join(timing, "shift", "FF", "sta.tsv"))
        func_ss = read_signoff(os.path.join(timing, "func", "SS", "sta.tsv"))

        print("Sign-off slack minus ECO slack, ps. Min is where sign-off is most pessimistic.")
        print()
        compare("Hold at FF, func", flow["hold"], flow_gates, func_ff["min"], options.hold_near)
        compare("Hold at FF, shift", shift["hold"], flow_gates, shift_ff["min"], options.hold_near)
        compare("Setup at SS, func", flow["setup"], flow_gates, func_ss["max"], options.setup_near)
        scan_hops(shift["hop"], shift_ff["min"], options.margin, options.repair_margin, options.listed,
                  options.late_derate)
    except (InputError, OSError) as error:
        print(f"eco_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
