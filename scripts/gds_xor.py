#!/usr/bin/env python3
"""Layer-by-layer XOR of a GDS against a reference, for a metal-only change"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

# Back-end layers, numbers from the ASAP7 kit's KLayout layer properties (.lyp)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50,
          "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55,
        "V6": 65, "V7": 75, "V8": 85, "V9": 95}
METAL_PURPOSES = {"": 0, ".LABEL": 2, ".NET": 3, ".BLOCKAGE": 4, ".PIN": 251}
VIA_PURPOSES = {"": 0, ".BLOCKAGE": 4, ".PIN": 251}

BACK_END = {(number, datatype): name + purpose
            for name, number in METALS.items()
            for purpose, datatype in METAL_PURPOSES.items()}
BACK_END.update({(number, datatype): name + purpose
                 for name, number in VIAS.items()
                 for purpose, datatype in VIA_PURPOSES.items()})

# TEXT holds labels and no mask, so it is back-end.
BACK_END[(101, 0)] = "TEXT"

# Front-end layers, from the ASAP7 kit's .lyp and cell GDS (all below M1)
FRONT_END = {
    (1, 0): "WELL", (1, 251): "WELL.PIN",
    (2, 0): "FIN",
    (3, 251): "P_SUB.PIN",
    (7, 0): "GATE", (7, 2): "GATE.LABEL", (7, 3): "GATE.NET", (7, 251): "GATE.PIN",
    (8, 0): "DUMMY",
    (10, 0): "GCUT",
    (11, 0): "ACTIVE",
    (12, 0): "NSELECT", (13, 0): "PSELECT",
    (16, 0): "LIG", (16, 2): "LIG.LABEL", (16, 3): "LIG.NET",
    (16, 4): "LIG.BLOCKAGE", (16, 251): "LIG.PIN",
    (17, 0): "LISD", (17, 2): "LISD.LABEL", (17, 3): "LISD.NET",
    (17, 4): "LISD.BLOCKAGE", (17, 251): "LISD.PIN",
    (18, 0): "V0", (18, 4): "V0.BLOCKAGE", (18, 251): "V0.PIN",
    (88, 0): "SDT", (88, 4): "SDT.BLOCKAGE",
    (97, 0): "SLVT", (98, 0): "LVT", (110, 0): "SRAMVT",
    (99, 0): "SRAMDRC",
    (100, 0): "BOUNDARY",
    (235, 5): "DIEAREA.5",
}

# Named only in the kit's KLayout technology (.lyt) layer map
FRONT_END[(29, 0)] = "V0.LABEL"

# BOUNDARY and DIEAREA hold no mask, but they count as front-end because a
# moved cell moves its boundary and a new floorplan its die area. DIEAREA
# (235/0) is named only in the kit's .lyt layer map.
FRONT_END[(235, 0)] = "DIEAREA"

# The flow's DEF-to-GDS step writes DEF placement blockages to 31/0, a number
# that the kit leaves free. We count them as front-end, because a metal-only
# change never needs to touch them.
FRONT_END[(31, 0)] = "PLACEMENT_BLK"

PURPOSE_WORDS = ("DRAWING", "PIN", "LABEL", "NET", "BLOCKAGE")
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def layer_name(key):
    return FRONT_END.get(key) or BACK_END.get(key) or f"{key[0]}/{key[1]}"


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"layer map {path}: {error}")
    layers = {}
    for node in root.iter():
        source = node.find("source")
        if source is None or source.text is None:
            continue
        text = source.text.strip()
        if "*" in text:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", text)
        if not match:
            raise CannotRun(f"layer map {path}: cannot parse source {text!r}")
        name = node.findtext("name") or ""
        layers[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not layers:
        raise CannotRun(f"layer map {path}: no layers")
    return layers


def check_layer_map(layers, path):
    for key, kit_name in sorted(layers.items()):
        ours = FRONT_END.get(key) or BACK_END.get(key)
        if ours is None:
            raise CannotRun(f"layer map {path} holds {key[0]}/{key[1]} ({kit_name}), "
                            "which is neither front-end nor back-end here")
        if not kit_name:
            continue

        # "19 / 251 M1 pin" and "235 / 5 Die Area" give M1.PIN and DIEAREA
        words = re.sub(r"^\d+\s*/\s*\d+", "", kit_name).upper().split()
        purpose = "DRAWING"
        if len(words) > 1 and words[-1] in PURPOSE_WORDS:
            purpose = words.pop()
        base, _, suffix = ours.partition(".")
        if suffix in PURPOSE_WORDS + ("",) and (suffix or "DRAWING") != purpose:
            raise CannotRun(f"layer map {path} names {key[0]}/{key[1]} {kit_name!r}, "
                            f"the script {ours}")
        if "".join(words) != base:
            raise CannotRun(f"layer map {path} names {key[0]}/{key[1]} {kit_name!r}, "
                            f"the script {ours}")


def read_gds(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path}: cannot read: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"{path}: no cell {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def region(layout, cell, layers, key, store):
    if key not in layers:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layers[key]), store)


def texts(layout, cell, layers, key):
    if key not in layers:
        return collections.Counter()
    flat = db.Texts(cell.begin_shapes_rec(layers[key]))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


def listing(changes):
    entries = []
    for name, area, text_changes in changes:
        parts = [f"{area:.6g} um2"] if area > 0 or not text_changes else []
        if text_changes:
            parts.append(f"{text_changes} texts")
        entries.append(f"{name} ({', '.join(parts)})")
    return ", ".join(entries) or "none"


def compare(args, say):
    kit_layers = read_layer_map(args.layer_map)
    check_layer_map(kit_layers, args.layer_map)

    start = time.time()
    reference, reference_top, reference_layers = read_gds(args.reference, args.top)
    layout, layout_top, layout_layers = read_gds(args.layout, args.top)
    if abs(reference.dbu - layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {reference.dbu} and {layout.dbu} um")
    say(f"read both files in {time.time() - start:.1f} s, database unit {layout.dbu} um")

    store = db.DeepShapeStore()
    store.threads = args.threads
    square = layout.dbu ** 2
    keys = sorted(set(reference_layers) | set(layout_layers))
    front_end_changed, back_end_changed, unknown = [], [], []
    front_end_shapes = {"reference": 0, "layout": 0}

    # Each layer
    say(f"{'layer':<16} {'number':<8} {'class':<9} {'result':<9} "
        f"{'xor um2':>12} {'shapes':>7} {'texts':>6}")
    for key in keys:
        name = layer_name(key)
        if key in FRONT_END:
            kind = "front-end"
        elif key in BACK_END:
            kind = "back-end"
        else:
            kind = "unknown"
            unknown.append(name)

        old = region(reference, reference_top, reference_layers, key, store)
        new = region(layout, layout_top, layout_layers, key, store)
        if kind == "front-end":
            front_end_shapes["reference"] += old.count()
            front_end_shapes["layout"] += new.count()
        difference = old ^ new
        area = difference.area() * square
        shapes = difference.count()
        del old, new, difference

        old_texts = texts(reference, reference_top, reference_layers, key)
        new_texts = texts(layout, layout_top, layout_layers, key)
        text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())

        changed = shapes > 0 or text_changes > 0
        number = f"{key[0]}/{key[1]}"
        say(f"{name:<16} {number:<8} {kind:<9} "
            f"{'different' if changed else 'same':<9} {area:>12.6f} {shapes:>7} {text_changes:>6}")
        if changed and kind == "front-end":
            front_end_changed.append((name, area, text_changes))
        elif changed and kind == "back-end":
            back_end_changed.append((name, area, text_changes))

    # An empty top or the wrong one would pass
    for side, count in front_end_shapes.items():
        if count == 0:
            raise CannotRun(f"the {side} has no front-end shapes under {args.top}")

    say(f"FIGURE layers {len(keys)}")
    say(f"FIGURE front_end_changed {len(front_end_changed)}")
    say(f"FIGURE back_end_changed {len(back_end_changed)}")
    say(f"FIGURE unknown_layers {len(unknown)}")
    say(f"FIGURE seconds {time.time() - start:.1f}")

    if front_end_changed or unknown:
        reasons = []
        if front_end_changed:
            reasons.append(f"front-end changed: {listing(front_end_changed)}")
        if unknown:
            reasons.append(f"unknown layers: {', '.join(unknown)}")
        reasons.append(f"back-end changed: {listing(back_end_changed)}")
        say(f"GDS XOR FAIL: {'; '.join(reasons)}")
        return 1
    say(f"GDS XOR PASS: front-end layers unchanged; changed: {listing(back_end_changed)}")
    return 0


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="GDS of the released layout")
    parser.add_argument("--layout", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell, the same in both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--layer-map", default=os.path.join(platform, "KLayout", "asap7.lyp"),
                        help="KLayout layer properties of the kit")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    say(f"reference {args.reference}")
    say(f"layout    {args.layout}")
    say(f"top {args.top}, {args.threads} threads")
    try:
        if db is None:
            raise CannotRun(f"no klayout module in {sys.executable}")
        if args.threads < 1:
            raise CannotRun("--threads must be at least 1")
        status = compare(args, say)
    except CannotRun as error:
        say(f"GDS XOR FAIL: cannot compare, {error}")
        status = CANNOT_RUN
    except Exception as error:
        say(f"GDS XOR FAIL: cannot compare, {type(error).__name__}: {error}")
        status = CANNOT_RUN

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
