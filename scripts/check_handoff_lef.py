"""LEF pins and outline of one level against its GDS, in KLayout's Python"""

import argparse
import collections
import re
import sys

import klayout.db as db

# ASAP7 GDS layers: drawing, label and pin datatypes of each metal
METALS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWING, LABEL, PIN = 0, 2, 251
DIE_AREA = (235, 0)
TOLERANCE_UM = 0.001


def read_lef(path, macro):
    pins = collections.OrderedDict()
    size = None
    name = use = layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, use, layer = words[1], "SIGNAL", None
                pins[name] = {"use": use, "rects": []}
            elif words[0] == "USE" and name:
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name:
                box = db.DBox(*(float(value) for value in words[1:5]))
                pins[name]["rects"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                name = None
            elif words[:2] == ["END", macro]:
                break
    if size is None or not pins:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE and pins")
    return size, pins


def edge(box, size):
    width, height = size
    sides = {"west": box.left, "east": width - box.right,
             "south": box.bottom, "north": height - box.top}
    return min(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    misses = []
    size, pins = read_lef(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        raise ValueError(f"{args.gds} has no cell {args.cell}")
    unit = layout.dbu

    def region(number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.shapes(index)).merged()

    def labels(number):
        found = collections.defaultdict(list)
        index = layout.find_layer(number, LABEL)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found[shape.text.string].append(shape.text.trans.disp.to_dtype(unit))
        return found

    # Outline
    die = region(*DIE_AREA).bbox().to_dtype(unit)
    expected = db.DBox(0, 0, *size)
    if abs(die.width() - expected.width()) > TOLERANCE_UM or \
            abs(die.height() - expected.height()) > TOLERANCE_UM or \
            abs(die.left) > TOLERANCE_UM or abs(die.bottom) > TOLERANCE_UM:
        misses.append(f"outline: LEF {expected}, GDS die area {die}")
    print(f"FIGURE outline_um {size[0]:g} x {size[1]:g}")

    # Pins
    counts = collections.Counter()
    cache = {}
    for name, pin in pins.items():
        if not pin["rects"]:
            misses.append(f"{name}: no shape in the LEF")
            continue
        for layer, box in pin["rects"]:
            if layer not in METALS:
                misses.append(f"{name}: layer {layer} is no metal")
                continue
            number = METALS[layer]
            if layer not in cache:
                cache[layer] = (region(number, DRAWING), region(number, PIN), labels(number))
            drawn, pinned, texts = cache[layer]
            shape = db.Region(box.to_itype(unit))
            supply = pin["use"] in ("POWER", "GROUND")
            if supply:
                if not (shape - drawn).is_empty():
                    misses.append(f"{name}: {layer} {box} is not covered by {layer} metal in the GDS")
                if name not in texts:
                    misses.append(f"{name}: no {layer} label in the GDS")
                counts[f"{pin['use'].lower()}_{layer}"] += 1
                continue
            if not (shape - pinned).is_empty():
                misses.append(f"{name}: {layer} {box} is not covered by a {layer} pin shape in the GDS")
            grown = box.enlarged(TOLERANCE_UM, TOLERANCE_UM)
            if not any(grown.contains(point) for point in texts.get(name, [])):
                misses.append(f"{name}: no {layer} label of that name inside {box} in the GDS")
            counts[f"{edge(box, size)}_{layer}"] += 1
    for key in sorted(counts):
        print(f"FIGURE pins_{key} {counts[key]}")
    print(f"FIGURE pins {len(pins)}")

    for miss in misses[:20]:
        print(f"FAIL check_handoff_lef: {miss}")
    if len(misses) > 20:
        print(f"FAIL check_handoff_lef: and {len(misses) - 20} more")
    if misses:
        return 1
    print("PASS check_handoff_lef")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_handoff_lef: cannot run: {error}")
        sys.exit(1)
