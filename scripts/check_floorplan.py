#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys

# Floorplan of the band partition
DIE_UM = (117.9, 131.5)
DIE_TOLERANCE = 0.02
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
# At placement the tree and repair cells are still to come, so only an upper
# bound and a loose lower one apply there.
PLACE_UTILIZATION_PCT = (40.0, 56.0)
EDGE_UM = 1.0
ROW_UM = 0.27

TOP_LAYER = {"corr_band": "M6", "naryn_corr": "M7"}
SCAN_CHAINS = {
    "corr_band": {"clk_core": 4, "clk_smp": 1},
    "naryn_corr": {"clk_core": 2, "clk_cfg": 1},
}
# The top's chains 0 to 19 run through the partitions, which check their own.
OWN_CHAINS = {"corr_band": range(0, 5), "naryn_corr": range(20, 23)}

NORTH_PORTS = ["clk_core", "rst_core_n", "epoch*", "fetch_*", "res_*", "cmd_*"]
SOUTH_PORTS = ["clk_smp", "rst_smp_n", "smp_data*", "scan_*"]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(p.replace("*", ".*"), base) for p in patterns)


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in re.split(r";\s*\n", body.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = [int(v) / scale for v in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    for item in statements(text, "PINS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][unescape(words[1])] = (
            (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None)
    for item in statements(text, "NETS"):
        words = item.split()
        ends = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["nets"][unescape(words[1])] = ends
    return design


class Report:
    def __init__(self):
        self.failed = []

    def check(self, rule, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {rule:<13} {text}")
        if not ok:
            self.failed.append(rule)


ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_die_and_utilization(design, sizes, blocks, settings, stage, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ok = all(abs(size - plan) <= DIE_TOLERANCE * plan for size, plan in zip((width, height), DIE_UM))
    report.check("die", ok, f"{width:.2f} x {height:.2f} um, plan {DIE_UM[0]:g} x {DIE_UM[1]:g} um within 2%")

    if not design["rows"]:
        report.check("utilization", False, "the DEF has no rows, so the core is unknown")
        return
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        report.check("utilization", False, f"no LEF size for {', '.join(unknown[:5])}")
        return
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    percent = 100.0 * used / core_area
    if stage == "final":
        low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE, UTILIZATION_PCT + UTILIZATION_TOLERANCE
    else:
        low, high = PLACE_UTILIZATION_PCT
    report.check("utilization", low <= percent <= high,
                 f"{percent:.1f}% of {core_area:.0f} um2 at {stage}, allowed {low:g} to {high:g}%")

    planned = settings.get("CORE_UTILIZATION")
    ok = planned is not None and abs(float(planned) - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    report.check("util_setting", ok, f"CORE_UTILIZATION = {planned}, plan {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g}")


def check_macros(design, sizes, blocks, settings, report):
    macros = {n: c for n, c in design["components"].items() if c["master"] in blocks}
    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    rams = sorted((n for n, c in macros.items() if c["master"] == "fakeram7_64x256"),
                  key=lambda n: -macros[n]["y"] if macros[n]["y"] is not None else 0)
    banks = sorted((n for n, c in macros.items() if c["master"] == "fakeregfile_128x64"),
                   key=lambda n: macros[n]["x"] if macros[n]["x"] is not None else 0)
    counted = len(rams) == 2 and len(banks) == 2 and len(macros) == 4
    report.check("macro_count", counted, f"{len(rams)} fakeram7_64x256, {len(banks)} fakeregfile_128x64, "
                 f"{len(macros)} macros in all; plan 2, 2 and 4")
    unplaced = [n for n, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "PLACED")]
    report.check("macro_placed", not unplaced, f"unplaced: {', '.join(unplaced) or 'none'}")
    if not counted or unplaced:
        return

    x0 = min(r[0] for r in design["rows"]) if design["rows"] else design["die"][0]
    y0 = min(r[1] for r in design["rows"]) if design["rows"] else design["die"][1]
    die = design["die"]
    boxes = {n: box(c, sizes) for n, c in macros.items()}

    # State memories: a column on the west edge, stacked from the north corner
    west = all(abs(boxes[n][0] - x0) <= halo[0] + EDGE_UM for n in rams)
    north = die[3] - boxes[rams[0]][3] <= halo[1] + 2 * EDGE_UM
    stacked = boxes[rams[0]][1] - boxes[rams[1]][3] <= 2 * halo[1] + EDGE_UM
    report.check("macro_column", west and north and stacked,
                 "64x256 pair " + ", ".join(f"{n} at ({boxes[n][0]:.2f}, {boxes[n][1]:.2f})" for n in rams)
                 + "; plan: west edge, stacked down from the north corner")

    # Sample banks: a pair on the south edge east of the column
    south = all(abs(boxes[n][1] - y0) <= halo[1] + EDGE_UM for n in banks)
    beside = boxes[banks[0]][0] >= max(boxes[n][2] for n in rams)
    report.check("macro_banks", south and beside,
                 "128x64 pair " + ", ".join(f"{n} at ({boxes[n][0]:.2f}, {boxes[n][1]:.2f})" for n in banks)
                 + "; plan: south edge, east of the column")

    # Pins face inward: the masters have their pins on the west edge
    orients = {n: ORIENT.get(macros[n]["orient"], macros[n]["orient"]) for n in rams + banks}
    ok = (all(orients[n] == "MY" for n in rams) and orients[banks[0]] == "MY"
          and orients[banks[1]] == "R0")
    report.check("macro_orient", ok, ", ".join(f"{n} {o}" for n, o in orients.items())
                 + "; plan: column MY, west bank MY, east bank R0")

    inside = all(die[0] <= b[0] and die[1] <= b[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    apart = not any(overlap(boxes[a], boxes[b]) for a in boxes for b in boxes if a < b)
    report.check("macro_legal", inside and apart, "inside the die and clear of each other")

    # Keep-outs: no standard cell inside a macro's halo
    kept = [(b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in blocks or component["x"] is None:
            continue
        if any(overlap(box(component, sizes), k) for k in kept):
            intruders.append(name)
    report.check("macro_halo", not intruders,
                 f"{len(intruders)} cells inside the {halo[0]:g} x {halo[1]:g} um halos"
                 + (f": {', '.join(intruders[:5])}" if intruders else ""))


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    missing, misplaced = [], []
    for name, where in design["pins"].items():
        if matches(name, NORTH_PORTS):
            side = "north"
        elif matches(name, SOUTH_PORTS):
            side = "south"
        else:
            continue
        if where is None:
            missing.append(name)
            continue
        x, y = where
        if side == "north":
            ok = y1 - y <= EDGE_UM and x >= (x0 + x1) / 2
        else:
            ok = y - y0 <= EDGE_UM
        if not ok:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f})")
    report.check("pins", not missing and not misplaced,
                 "top ports on the north edge's east half, sample ports on the south edge; "
                 + (f"unplaced {', '.join(missing[:5])} " if missing else "")
                 + (f"misplaced {', '.join(misplaced[:5])}" if misplaced else "all in place"))


def check_layers(settings, level, report):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("layers", top == TOP_LAYER[level], f"MAX_ROUTING_LAYER = {top}, plan {TOP_LAYER[level]}")


def scan_chains(design):
    loads, drivers = {}, {}
    pin_nets = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            if inst == "PIN":
                pin_nets[pin] = net
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    inst_nets = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            inst_nets.setdefault(inst, {})[pin] = net
    components = design["components"]

    def clock_of(net, depth=0):
        for pin, pin_net in pin_nets.items():
            if pin_net == net:
                return pin
        driver = drivers.get(net)
        if not driver or depth > 40:
            return None
        inst, _ = driver
        master = components[inst]["master"]
        source = inst_nets[inst].get("CLK") if master.startswith("ICG") else inst_nets[inst].get("A")
        return clock_of(source, depth + 1) if source else None

    def source_flop(net, depth=0):
        driver = drivers.get(net)
        if not driver:
            for pin, pin_net in pin_nets.items():
                if pin_net == net:
                    return ("PIN", pin)
            return None
        inst, _ = driver
        master = components[inst]["master"]
        if re.match(r"S?DF", master):
            return ("FLOP", inst)
        if re.match(r"(BUF|INV|HB)", master) and depth < 8:
            return source_flop(inst_nets[inst].get("A"), depth + 1)
        return None

    # The next link of a chain: a scan input or a scan output behind up to 12
    # buffers or inverters, which repair may have added. A flop whose output
    # also drives a wide select (u_tracker.block_bank) reached its chain
    # successor through seven of them.
    def next_link(net):
        frontier, seen = [net], {net}
        for _ in range(12):
            following = []
            for current in frontier:
                for inst, load_pin in loads.get(current, []):
                    if load_pin == "SI":
                        return ("flop", inst)
                for other_inst, other_pin in design["nets"].get(current, []):
                    if other_inst == "PIN" and other_pin.startswith("scan_out["):
                        return ("out", other_pin)
                for inst, load_pin in loads.get(current, []):
                    if load_pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                        out = inst_nets[inst].get("Y")
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
            frontier = following
        return None

    chains = []
    for pin in sorted(p for p in pin_nets if p.startswith("scan_in[")):
        net, flops, end = pin_nets[pin], [], None
        while net and len(flops) <= len(components):
            link = next_link(net)
            if link is None:
                break
            if link[0] == "out":
                end = link[1]
                break
            flops.append(link[1])
            net = inst_nets[link[1]].get("QN") or inst_nets[link[1]].get("Q")
        clocks = {clock_of(inst_nets[f].get("CLK")) for f in flops}
        last = flops[-1] if flops else None
        first_stage = False
        if last:
            source = source_flop(inst_nets[last].get("D"))
            if source and source[0] == "FLOP":
                first_stage = clock_of(inst_nets[source[1]].get("CLK")) not in clocks
            elif source and source[0] == "PIN":
                first_stage = source[1].startswith("rst_")
        chains.append({"in": pin, "out": end, "flops": len(flops), "clocks": clocks,
                       "last": last, "first_stage": first_stage})
    return chains


def check_scan(design, level, report):
    chains = [chain for chain in scan_chains(design)
              if int(re.search(r"\d+", chain["in"]).group()) in OWN_CHAINS[level]]
    counts, faults = {}, []
    for chain in chains:
        if chain["flops"] == 0 or chain["out"] is None:
            faults.append(f"{chain['in']} is not stitched to a scan output")
            continue
        if len(chain["clocks"]) != 1 or None in chain["clocks"]:
            faults.append(f"{chain['in']} mixes clocks {sorted(str(c) for c in chain['clocks'])}")
            continue
        if chain["first_stage"]:
            faults.append(f"{chain['in']} ends on a synchronizer's first stage ({chain['last']})")
        clock = next(iter(chain["clocks"]))
        counts[clock] = counts.get(clock, 0) + 1
    plan = SCAN_CHAINS[level]
    summary = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())) or "none"
    ok = counts == plan and not faults
    report.check("scan", ok, f"chains by clock: {summary}; plan "
                 + ", ".join(f"{c} {n}" for c, n in sorted(plan.items()))
                 + (f"; {'; '.join(faults[:4])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk of the level")
    parser.add_argument("--level", default="corr_band", choices=sorted(TOP_LAYER))
    parser.add_argument("--stage", default="place", choices=["place", "final"])
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (cells or macros)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                  + glob.glob(os.path.join(platform, "fake*.lef"))) + args.lef
    if not lefs:
        print(f"FAIL  lef           no LEF found under {platform}")
        return 1

    report = Report()
    try:
        design = read_def(args.def_file)
        settings = read_config(args.config)
        sizes, blocks = read_lef(lefs)
    except (OSError, ValueError) as error:
        print(f"FAIL  read          {error}")
        return 1

    check_layers(settings, args.level, report)
    if args.level == "corr_band":
        check_die_and_utilization(design, sizes, blocks, settings, args.stage, report)
        check_macros(design, sizes, blocks, settings, report)
        check_pins(design, report)
    check_scan(design, args.level, report)

    if report.failed:
        print(f"floorplan check failed: {', '.join(report.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
