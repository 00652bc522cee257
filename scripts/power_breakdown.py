#!/usr/bin/env python3
"""Power breakdown tables of one or more levels from power_breakdown.tcl's outputs."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_PCT = 0.5

LINES = [
    ("clock_tree", "Clock buffers and inverters", False),
    ("clock_gate", "Clock gates", False),
    ("reg_clock", "Register clock pins", False),
    ("mem_clock", "Memory clock pins", True),
    ("register", "Registers (data)", False),
    ("logic", "Logic", False),
    ("hold", "Hold buffers", False),
    ("repair", "Other repair buffers", False),
    ("spare_register", "Spare flops", False),
    ("spare", "Spare gates and ties", False),
    ("memory", "Memories (data pins and leakage)", True),
    ("memory_added", "Memory power of the sign-off configuration", True),
    ("partition", "Partitions (own sign-off run)", True),
    ("physical", "Tap, fill and decap", False),
]

# Sign-off groups and the lines that make them up
GROUPS = [
    ("clock_power_mw", ["clock_tree", "clock_gate"]),
    ("sequential_power_mw", ["reg_clock", "register", "spare_register"]),
    ("combinational_power_mw", ["logic", "hold", "repair", "spare"]),
    ("macro_power_mw", ["mem_clock", "memory", "memory_added", "partition"]),
]

VT_LABELS = {"LVT": "LVT (_L)", "RVT": "RVT (_R)", "SLVT": "SLVT (_SL)", "memory": "Memories (est.)"}

DUTY_BINS = [(0.0, 0.0), (0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 1.0)]


class Miss(Exception):
    pass


def read_tsv(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"missing or empty {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Miss(f"{path} has no rows")
    return rows


def read_json(path):
    if not path.is_file():
        raise Miss(f"missing {path}")
    return json.loads(path.read_text())


def power_notes(report, path):
    """The power check's notes: the activity window in ns (None for the whole run) and the partitions' mW as printed."""
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if notes is None:
        raise Miss(f"{path} has no notes of the power check")
    window = None
    blocks = {}
    for note in notes:
        if found := re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)$", note):
            window = tuple(float(value) for value in found.groups())
        elif found := re.match(r"each (\S+) counts with the (\S+) mW of its own run$", note):
            blocks[found[1]] = found[2]
    return window, blocks


def read_config(root, path):
    """A sign-off configuration with its included files, as one table; tables add up as sign-off adds them."""
    if not path.is_file():
        raise Miss(f"missing {path} (set POWER_ROOT or --config)")
    config = tomllib.loads(path.read_text())
    include = config.pop("include", [])
    for name in [include] if isinstance(include, str) else include:
        for key, value in read_config(root, root / name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = value | config[key]
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def load_level(out, configs):
    meta = dict(line.split("\t", 1) for line in (out / "run.txt").read_text().splitlines() if line)
    run = Path(meta["run"])
    level = meta["level"]
    report = read_json(run / "report.json")
    figures = report["figures"]
    for key in ["power_mw", "leakage_power_mw", "workload_ns"] + [group for group, _ in GROUPS]:
        if key not in figures:
            raise Miss(f"{run}/report.json has no figure {key}")
    window, block_notes = power_notes(report, run / "report.json")

    # The sign-off configuration sits in the clone that made the run.
    root = Path(os.environ.get("POWER_ROOT", run.parents[2]))
    config_path = configs.get(level, root / "signoff" / f"{level}.toml")
    config = read_config(root, config_path)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    bounds = [config.get("power", {}).get(key) for key in ("from_ns", "to_ns")]
    if all(isinstance(bound, (int, float)) for bound in bounds):
        if window is None or any(abs(bound - found) > 0.5 for bound, found in zip(bounds, window)):
            raise Miss(f"{config_path} sets the window {bounds[0]:g} to {bounds[1]:g} ns, and {run} did not count it")
    elif not any(bounds) and window is not None:
        raise Miss(f"{config_path} sets no window, and {run} counted one")

    rows = read_tsv(out / "instances.tsv")
    lines = {key: defaultdict(float) for key, _, _ in LINES}
    repair = defaultdict(lambda: [0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    memories = {}
    partitions = defaultdict(int)
    for row in rows:
        internal, switching, leak, total, clock = (float(row[k]) * 1e3 for k in
                                                   ("internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"))
        kind = row["class"]
        if kind not in lines:
            raise Miss(f"unknown class {kind} of {row['instance']}")
        if kind in ("register", "memory"):
            split = lines["reg_clock" if kind == "register" else "mem_clock"]
            split["count"] += 1
            split["internal"] += clock
            internal -= clock
        line = lines[kind]
        line["count"] += 1
        line["internal"] += internal
        line["switching"] += switching
        line["leakage"] += leak
        if kind == "repair":
            repair[row["group"]][0] += 1
            repair[row["group"]][1] += total
        if kind not in ("physical", "partition"):
            leakage[row["vt"]][0] += 1
            leakage[row["vt"]][1] += leak
        if kind == "memory":
            memories[row["instance"]] = {"cell": row["cell"], "total": total, "clock": clock,
                                         "added": 0.0, "pins": {}}
            if row["cell"] not in macro_mw:
                raise Miss(f"no macro_mw for {row['cell']} in {config_path} or its includes")
            lines["memory_added"]["count"] += 1
            lines["memory_added"]["other"] += macro_mw[row["cell"]]
            memories[row["instance"]]["added"] = macro_mw[row["cell"]]
        if kind == "partition":
            partitions[row["cell"]] += 1

    # A hardened block counts with the power of the run that the configuration
    # names (macro report), else of the sibling run folder. That run must have
    # counted the same window, and its figure must be the one the top printed.
    partition_runs = {}
    variables = config.get("vars", {})
    for cell, count in partitions.items():
        named = [macro["report"] for macro in config.get("macro", []) if macro.get("name") == cell and macro.get("report")]
        if named:
            text = re.sub(r"\$(\w+)", lambda m: str(variables.get(m[1], m[0])), named[0])
            block_report = root / os.path.expandvars(text)
        else:
            block_report = run.parent / cell / "report.json"
        block = read_json(block_report)
        block_power = block["figures"]["power_mw"]
        block_window, _ = power_notes(block, block_report)
        if block_window != window:
            spans = [f"{span[0]:g} to {span[1]:g} ns" if span else "the whole run" for span in (block_window, window)]
            raise Miss(f"{block_report} counts activity over {spans[0]}, {run} over {spans[1]}")
        if block_notes.get(cell) != f"{block_power:.4g}":
            raise Miss(f"{run} counts each {cell} at {block_notes.get(cell)} mW, "
                       f"{block_report} has power_mw {block_power:.4g}")
        partition_runs[cell] = (count, block_power, block_report)
        lines["partition"]["other"] += count * block_power

    for line in lines.values():
        line["total"] = line["internal"] + line["switching"] + line["leakage"] + line["other"]
    computed = sum(float(row["total_w"]) for row in rows) * 1e3
    reference = sum(float(r["total_w"]) for r in read_tsv(run / "power" / "instances.tsv")) * 1e3

    for row in read_tsv(out / "memories.tsv"):
        memories[row["memory"]]["pins"][row["pin"]] = (float(row["density_per_ns"]), float(row["duty"]))

    # Tree buffers above and below the clock gates; together they are the clock-tree line
    tree = defaultdict(lambda: {"above": [0, 0.0], "below": [0, 0.0]})
    tree_by_gate = defaultdict(lambda: [0, 0.0])
    for row in read_tsv(out / "tree.tsv"):
        for root_name in (row["root"], "all"):
            side = tree[root_name]["below" if row["gate"] else "above"]
            side[0] += 1
            side[1] += float(row["total_w"]) * 1e3
        if row["gate"]:
            tree_by_gate[row["gate"]][0] += 1
            tree_by_gate[row["gate"]][1] += float(row["total_w"]) * 1e3
    if abs(sum(side[1] for side in tree["all"].values()) - lines["clock_tree"]["total"]) > 1e-6:
        raise Miss(f"{out}/tree.tsv does not add up to the clock-tree line")

    return {"level": level, "run": run, "figures": figures, "window": window, "lines": lines, "repair": repair,
            "leakage": leakage, "memories": memories, "partition_runs": partition_runs,
            "computed": computed, "reference": reference, "macro_mw": macro_mw, "tree": tree,
            "tree_by_gate": tree_by_gate,
            "instances": {row["instance"]: (row["cell"], float(row["total_w"]) * 1e3) for row in rows},
            "gates": read_tsv(out / "gates.tsv"), "sinks": read_tsv(out / "sinks.tsv")}


def window_text(data):
    if data["window"] is None:
        return f"whole workload run, {data['figures']['workload_ns']:.1f} ns"
    start, end, length = data["window"]
    return f"activity from {start:g} to {end:g} ns of the workload run's {length:g} ns"


def gating(data):
    gates = data["gates"]
    sinks = data["sinks"]
    roots = sorted({row["root"] for row in sinks if row["kind"] == "register"})
    table = []
    for root in roots + ["all"]:
        registers = [row for row in sinks if row["kind"] == "register" and root in ("all", row["root"])]
        chosen = [row for row in gates if root in ("all", row["root"])]
        behind = sum(1 for row in registers if row["gate"])
        duties = [float(row["ena_duty"]) for row in chosen]
        weights = [int(row["registers"]) for row in chosen]
        table.append({
            "root": root,
            "registers": len(registers),
            "behind": behind,
            "gates": len(chosen),
            "empty": sum(1 for w in weights if w == 0),
            "mean": sum(duties) / len(duties) if duties else None,
            "weighted": sum(d * w for d, w in zip(duties, weights)) / sum(weights) if sum(weights) else None,
            "min": min(duties) if duties else None,
            "max": max(duties) if duties else None,
            "density": sum(float(row["ena_density_per_ns"]) for row in chosen) / len(chosen) if chosen else None,
            "power": sum(float(row["power_w"]) for row in chosen) * 1e3,
        })
    memory_pins = [row for row in sinks if row["kind"] == "memory"]
    other = {kind: sum(1 for row in sinks if row["kind"] == kind)
             for kind in ("partition", "clock_as_data", "logic_on_clock")}
    bins = []
    for low, high in DUTY_BINS:
        chosen = [row for row in gates
                  if (float(row["ena_duty"]) == 0.0 if high == 0.0 else low < float(row["ena_duty"]) <= high)]
        bins.append((low, high, len(chosen), sum(int(row["registers"]) for row in chosen),
                     sum(float(row["power_w"]) for row in chosen) * 1e3))
    return table, memory_pins, other, bins


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    text.append(rule)
    return "\n".join(text)


def percent(value):
    return "n/a" if value is None else f"{100.0 * value:.2f}%"


def level_tables(data):
    level = data["level"]
    figures = data["figures"]
    power = figures["power_mw"]
    lines = data["lines"]
    total = sum(line["total"] for line in lines.values())
    gap = 100.0 * (total - power) / power
    out = {}

    rows = []
    for key, label, estimate in LINES:
        line = lines[key]
        if key in ("memory_added", "partition") and not line["count"]:
            continue
        dynamic = key not in ("memory_added", "partition")
        rows.append([
            label + (" (est.)" if estimate else ""),
            int(line["count"]),
            f"{line['internal']:.4f}" if dynamic else "",
            f"{line['switching']:.4f}" if dynamic else "",
            f"{line['leakage']:.4f}" if dynamic else "",
            f"{line['total']:.4f}",
            f"{100.0 * line['total'] / power:.2f}%",
        ])
    rows.append(["Sum of lines", "", "", "", "", f"{total:.4f}", f"{100.0 * total / power:.2f}%"])
    rows.append(["Sign-off power_mw", "", "", "", "", f"{power:.4f}", f"{gap:+.4f}% off"])
    out["breakdown"] = rst_table(["Line", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows)

    added = lines["memory_added"]["other"]
    blocks = lines["partition"]["other"]
    rows = [
        ["Instance power, sign-off power/instances.tsv", f"{data['reference']:.4f}"],
        ["Instance power, recomputed here", f"{data['computed']:.4f}"],
        ["Memory power of the sign-off configuration (macro_mw)", f"{added:.4f}"],
    ]
    for cell, (count, block_power, _) in data["partition_runs"].items():
        rows.append([f"{count} x {cell}, power_mw of its own run", f"{count * block_power:.4f}"])
    rows.append(["Sum", f"{data['reference'] + added + blocks:.4f}"])
    rows.append(["Sign-off power_mw", f"{power:.4f}"])
    out["reconcile"] = rst_table(["Term", "mW"], rows)

    rows = []
    for group, keys in GROUPS:
        mine = sum(lines[key]["total"] for key in keys)
        rows.append([group, f"{figures[group]:.4f}", f"{mine:.4f}", ", ".join(keys)])
    out["groups"] = rst_table(["Sign-off figure", "Sign-off mW", "Lines mW", "Lines"], rows)

    rows = [[pattern or "(none)", count, f"{mw:.4f}"] for pattern, (count, mw) in sorted(data["repair"].items())]
    out["repair"] = rst_table(["Name pattern", "Cells", "Total mW"], rows)

    leak_total = sum(mw for _, mw in data["leakage"].values())
    rows = [[VT_LABELS[vt], data["leakage"][vt][0], f"{data['leakage'][vt][1]:.4f}",
             f"{100.0 * data['leakage'][vt][1] / leak_total:.1f}%"] for vt in VT_LABELS if vt in data["leakage"]]
    if set(data["leakage"]) - set(VT_LABELS):
        raise Miss(f"unknown threshold-voltage class in {sorted(data['leakage'])}")
    for cell, (count, _, _) in data["partition_runs"].items():
        rows.append([f"{cell} (inside its own run's power_mw)", count, "", ""])
    rows.append(["Sum", sum(c for c, _ in data["leakage"].values()), f"{leak_total:.4f}", ""])
    rows.append(["Sign-off leakage_power_mw", "", f"{figures['leakage_power_mw']:.4f}", ""])
    out["leakage"] = rst_table(["Threshold voltage", "Cells", "Leakage mW", "Share"], rows)

    table, memory_pins, other, bins = gating(data)
    rows = []
    for row in table:
        rows.append([row["root"], row["registers"], row["behind"],
                     percent(row["behind"] / row["registers"]) if row["registers"] else "n/a",
                     row["gates"], row["empty"], percent(row["mean"]), percent(row["weighted"]),
                     percent(row["min"]), percent(row["max"]),
                     "n/a" if row["density"] is None else f"{row['density']:.5f}", f"{row['power']:.4f}"])
    out["gating"] = rst_table(["Clock", "Registers", "Behind a gate", "Share", "Gates", "Gates without registers",
                               "Mean enable duty", "Register-weighted duty", "Min", "Max",
                               "Mean enable toggles/ns", "Gate power mW"], rows)
    gated_memory = sum(1 for row in memory_pins if row["gate"])
    registers = table[-1]
    rows = [
        ["Register clock pins", registers["registers"], registers["behind"]],
        ["Memory clock pins", len(memory_pins), gated_memory],
        ["Partition clock pins", other["partition"], ""],
        ["Clock on a data pin", other["clock_as_data"], ""],
        ["Logic cell on a clock net", other["logic_on_clock"], ""],
    ]
    out["sinks"] = rst_table(["Clock sink", "Pins", "Behind a clock gate"], rows)
    strongest = sorted(data["gates"], key=lambda row: -float(row["power_w"]))[:10]
    rows = [[row["gate"], row["cell"], row["root"], percent(float(row["ena_duty"])),
             f"{float(row['ena_density_per_ns']):.5f}", row["registers"], f"{float(row['power_w']) * 1e6:.2f}"]
            for row in strongest]
    out["top_gates"] = rst_table(["Clock gate", "Cell", "Clock", "Enable duty", "Enable toggles/ns",
                                  "Registers", "Power uW"], rows)
    rows = []
    for low, high, count, registers, mw in bins:
        label = "0" if high == 0.0 else f"over {100 * low:g}% to {100 * high:g}%"
        rows.append([label, count, registers, f"{mw:.4f}"])
    out["bins"] = rst_table(["Enable duty", "Gates", "Registers behind", "Gate power mW"], rows)

    rows = []
    for root_name in sorted(data["tree"], key=lambda name: (name == "all", name)):
        above, below = data["tree"][root_name]["above"], data["tree"][root_name]["below"]
        tree_mw = above[1] + below[1]
        rows.append([root_name, above[0], f"{above[1]:.4f}", below[0], f"{below[1]:.4f}",
                     percent(above[1] / tree_mw) if tree_mw else "n/a"])
    out["tree"] = rst_table(["Clock", "Cells above the gates", "mW above", "Cells below a gate", "mW below",
                             "Share above"], rows)
    above, below = data["tree"]["all"]["above"][1], data["tree"]["all"]["below"][1]
    out["tree_above"] = above / (above + below) if above + below else None
    out["duties"] = {row["root"]: row["mean"] for row in table}

    rows = []
    for name, memory in sorted(data["memories"].items()):
        pins = memory["pins"]
        clocks = ", ".join(f"{pin} {pins[pin][0]:.3f}" for pin in ("clk", "rclk", "wclk") if pin in pins)
        if "ce_in" in pins:
            ce, we = pins["ce_in"][1], pins["we_in"][1]
            enables = [("ce_in", f"{100 * ce:.3f}%"), ("we_in", f"{100 * we:.3f}%"),
                       ("read (ce_in and not we_in)", f"{100 * max(0.0, ce - we):.3f}% to {100 * ce:.3f}%")]
        else:
            enables = [("ren_in", f"{100 * pins['ren_in'][1]:.3f}%"), ("wen_in", f"{100 * pins['wen_in'][1]:.3f}%")]
        first = True
        for pin, duty in enables:
            rows.append([name if first else "", memory["cell"] if first else "", pin, duty,
                         clocks if first else "",
                         f"{memory['clock']:.4f}" if first else "",
                         f"{memory['total']:.4f}" if first else "",
                         f"{memory['added']:.1f}" if first else ""])
            first = False
    out["memories"] = rst_table(["Instance", "Macro", "Enable (active high)", "Duty", "Clock toggles/ns",
                                 "Clock pins mW (est.)", "Computed mW (est.)", "Configured mW"], rows)
    # Each memory clock pin with the nearest clock gate above it. A gate is the
    # pin's own when nothing else (register, pin or gate) hangs below it. The
    # feed is the cell that drives the gate's clock pin; outputs written before
    # the feed columns existed leave it blank.
    gates = {row["gate"]: row for row in data["gates"]}
    fanout = defaultdict(int)
    for row in data["sinks"]:
        if row["gate"]:
            fanout[row["gate"]] += 1
    for row in data["gates"]:
        if row["parent"]:
            fanout[row["parent"]] += 1
    rows = []
    own = 0
    sums = [0.0, 0.0, 0, 0.0]
    for row in sorted(memory_pins, key=lambda row: row["sink"]):
        memory, pin = row["sink"].rsplit("/", 1)
        gate = row["gate"]
        if not gate:
            rows.append([memory, pin, "none", "", "no", "", "", "", "", "", "", ""])
            continue
        if gate not in gates:
            raise Miss(f"clock gate {gate} of {row['sink']} is not in gates.tsv")
        alone = fanout[gate] == 1
        own += alone
        feed = gates[gate].get("feed") or ""
        if feed and feed not in data["instances"]:
            raise Miss(f"feed {feed} of {gate} is not in instances.tsv")
        feed_cell, feed_mw = data["instances"].get(feed, ("", 0.0))
        buffers, buffer_mw = data["tree_by_gate"].get(gate, (0, 0.0))
        gate_uw = float(gates[gate]["power_w"]) * 1e6
        sums[0] += gate_uw
        sums[1] += feed_mw * 1e3
        sums[2] += buffers
        sums[3] += buffer_mw * 1e3
        rows.append([memory, pin, gate, "yes" if alone else f"no, {fanout[gate]} sinks",
                     percent(float(gates[gate]["ena_duty"])), f"{float(gates[gate]['gclk_density_per_ns']):.4f}",
                     f"{gate_uw:.2f}", feed_cell, gates[gate].get("feed_loads", ""),
                     f"{feed_mw * 1e3:.2f}" if feed else "", buffers, f"{buffer_mw * 1e3:.2f}"])
    rows.append(["All", len(memory_pins), "", f"{own} of {len(memory_pins)}", "", "", f"{sums[0]:.2f}", "", "",
                 f"{sums[1]:.2f}", sums[2], f"{sums[3]:.2f}"])
    out["memory_gates"] = rst_table(["Memory", "Clock pin", "Clock gate", "Own gate", "Enable duty",
                                     "Gated clock toggles/ns", "Gate uW", "Feed cell", "Feed loads", "Feed uW",
                                     "Tree cells below", "Tree cells uW"], rows)
    out["memory_pins"] = (own, len(memory_pins))

    out["gap"] = gap
    out["total"] = total
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outputs", nargs="+", type=Path, help="POWER_OUT folders of power_breakdown.tcl")
    parser.add_argument("--rst", type=Path, help="write the tables as reStructuredText")
    parser.add_argument("--title", default="Power at TT on the workload")
    parser.add_argument("--run-name", default="", help="name of the sign-off run, for the text")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off configuration of a level's run (default: POWER_ROOT/signoff/LEVEL.toml)")
    args = parser.parse_args()

    try:
        configs = {}
        for given in args.config:
            level, _, path = given.partition("=")
            if not path:
                raise Miss(f"--config takes LEVEL=PATH, not {given}")
            configs[level] = Path(path)
        levels = [load_level(out, configs) for out in args.outputs]
        tables = [level_tables(data) for data in levels]
    except (Miss, KeyError, ValueError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    misses = []
    for data, table in zip(levels, tables):
        level = data["level"]
        print(f"== {level} ({data['run']}), {window_text(data)}")
        for key in ("breakdown", "reconcile", "groups", "repair", "leakage", "sinks", "gating", "bins",
                    "top_gates", "tree", "memories", "memory_gates"):
            print(table[key])
            print()
        print(f"FIGURE {level}_power_lines_mw {table['total']:.4f}")
        print(f"FIGURE {level}_power_gap_pct {table['gap']:+.4f}")
        if table["tree_above"] is not None:
            print(f"FIGURE {level}_tree_above_gates_pct {100 * table['tree_above']:.2f}")
        print(f"FIGURE {level}_memory_pins {table['memory_pins'][1]}")
        print(f"FIGURE {level}_memory_pins_own_gate {table['memory_pins'][0]}")
        for root_name, mean in table["duties"].items():
            if mean is not None:
                print(f"FIGURE {level}_gate_enable_duty_mean_pct_{root_name} {100 * mean:.2f}")
        if abs(table["gap"]) > TOLERANCE_PCT:
            misses.append(f"{level}: the lines miss power_mw by {table['gap']:+.3f}%")
        if abs(data["computed"] - data["reference"]) > 1e-6 * data["reference"]:
            misses.append(f"{level}: recomputed instance power differs from the run's own table")

    if args.rst:
        args.rst.write_text(write_rst(args, levels, tables))
        print(f"wrote {args.rst}")
    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


def write_rst(args, levels, tables):
    run = f" of sign-off run {args.run_name}" if args.run_name else ""
    text = [args.title, "=" * len(args.title), ""]
    text.append(
        f"Every figure comes from the power step{run}. Each level's routed layout, TT parasitics, ASAP7 TT "
        "Liberty views and workload activity are read as the sign-off command reads them, and the recomputed "
        "instance power matches its own table. The clock network is traced from the clock ports through buffers, "
        "inverters and clock gates, and the clock-pin share of registers and memories is their internal power with "
        "every other pin held at zero toggles. Lines marked (est.) rest on the memories' typical-only views or on "
        "the memory power set in the sign-off configuration, and each partition counts at the top with the "
        "power_mw of its own run, which is that of band 0 on the workload.")
    text.append("")
    for data, table in zip(levels, tables):
        level = data["level"]
        heading = f"{level}"
        text += [heading, "-" * len(heading), "", f"Activity: {window_text(data)}.", ""]
        sections = [
            ("Breakdown", "breakdown"),
            ("Reconciliation with power_mw", "reconcile"),
            ("Sign-off groups", "groups"),
            ("Other repair buffers by name", "repair"),
            ("Leakage by threshold voltage", "leakage"),
            ("Clock sinks", "sinks"),
            ("Clock gating", "gating"),
            ("Clock gates by enable duty", "bins"),
            ("Clock gates with the most power", "top_gates"),
            ("Clock tree above and below the gates", "tree"),
            ("Memory enables", "memories"),
            ("Memory clock pins and their gates", "memory_gates"),
        ]
        for title, key in sections:
            text += [title, "~" * len(title), "", table[key], ""]
    return "\n".join(text).rstrip() + "\n"


if __name__ == "__main__":
    sys.exit(main())
