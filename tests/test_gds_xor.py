#!/usr/bin/env python3
"""Runs the GDS XOR on small layouts made from the kit's cells"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gds_xor.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GDS = os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_R_220121a.gds")
TOP = "xor_top"
SITE = 0.054
CELLS = ["INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"]

# Added metal of the metal-only copy, in um
M2_BOX = (0.0, 1.0, 2.0, 1.018)
V1_BOX = (0.5, 1.0, 0.518, 1.018)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def build(folder):
    import klayout.db as db

    def layout(change=None):
        result = db.Layout()
        result.read(CELL_GDS)
        top = result.create_cell(TOP)
        for index, name in enumerate(CELLS):
            master = result.cell(name)
            if master is None:
                raise SystemExit(f"{CELL_GDS} has no cell {name}")
            top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(index * 40 * SITE, 0.0)))
        if change:
            change(result, top)
        return result

    def add_metal(result, top):
        top.shapes(result.layer(20, 0)).insert(db.DBox(*M2_BOX))
        top.shapes(result.layer(21, 0)).insert(db.DBox(*V1_BOX))

    def move_cell(result, top):
        for instance in top.each_inst():
            if instance.cell.name == "NAND2xp33_ASAP7_75t_R":
                instance.transform(db.DTrans(3 * SITE, 0.0))

    def add_unknown(result, top):
        top.shapes(result.layer(63, 0)).insert(db.DBox(0.0, 2.0, 1.0, 2.1))

    options = db.SaveLayoutOptions()
    for name, change in [("reference", None), ("copy", None), ("metal", add_metal),
                         ("moved", move_cell), ("unknown", add_unknown)]:
        result = layout(change)
        options.clear_cells()
        options.add_cell(result.cell(TOP).cell_index())
        options.select_all_layers()
        result.write(os.path.join(folder, f"{name}.gds"), options)


def klayout_python():
    for candidate in [os.environ.get("PYTHON_EXE"), "/opt/eda/bin/python"]:
        if not candidate:
            continue
        check = subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True)
        if check.returncode == 0:
            return candidate
    return None


def verdict_areas(verdict):
    return {name: float(area) for name, area in re.findall(r"([\w.]+) \(([0-9.e+-]+) um2[,)]", verdict)}


def main():
    python = klayout_python()
    if python is None:
        print("MISS no Python with the klayout module (PYTHON_EXE, /opt/eda/bin/python)")
        print("0 passed, 1 failed")
        return 1

    with tempfile.TemporaryDirectory(prefix="gds_xor_") as folder:
        made = subprocess.run([python, os.path.abspath(__file__), "--build", folder],
                              capture_output=True, text=True)
        if made.returncode != 0:
            print("MISS building the layouts\n" + made.stdout + made.stderr)
            print("0 passed, 1 failed")
            return 1

        # A layer map that stops halfway
        with open(os.path.join(PLATFORM, "KLayout", "asap7.lyp")) as source:
            text = source.read()
        with open(os.path.join(folder, "broken.lyp"), "w") as broken:
            broken.write(text[:len(text) // 2])
        with open(os.path.join(folder, "garbage.gds"), "w") as garbage:
            garbage.write("not a GDS file\n")

        def run(layout, top=TOP, extra=()):
            command = [python, SCRIPT, "--reference", os.path.join(folder, "reference.gds"),
                       "--layout", os.path.join(folder, layout), "--top", top, "--threads", "1", *extra]
            return subprocess.run(command, capture_output=True, text=True)

        front_end_moved = ["GATE", "ACTIVE", "FIN", "V0", "LISD", "BOUNDARY"]
        # (name, run, exit code, verdict start, names in the verdict, areas in the verdict)
        cases = [
            ("identical copy", run("copy.gds"), 0,
             "GDS XOR PASS: front-end layers unchanged; changed: none", [], {}),
            ("added M2 and V1", run("metal.gds"), 0, "GDS XOR PASS: front-end layers unchanged",
             ["M2", "V1"], {"M2": box_area(M2_BOX), "V1": box_area(V1_BOX)}),
            ("cell moved 3 sites", run("moved.gds"), 1, "GDS XOR FAIL: front-end changed",
             front_end_moved, {}),
            ("unknown layer", run("unknown.gds"), 1, "GDS XOR FAIL: unknown layers: 63/0", [], {}),
            ("missing file", run("absent.gds"), 2, "GDS XOR FAIL: cannot compare", ["no such file"], {}),
            ("unreadable GDS", run("garbage.gds"), 2, "GDS XOR FAIL: cannot compare", ["cannot read"], {}),
            ("missing top cell", run("copy.gds", top="no_such_top"), 2, "GDS XOR FAIL: cannot compare",
             ["no cell no_such_top"], {}),
            ("broken layer map", run("copy.gds", extra=["--layer-map", os.path.join(folder, "broken.lyp")]), 2,
             "GDS XOR FAIL: cannot compare", ["layer map"], {}),
        ]

        passed = failed = 0
        for name, result, status, start, names, areas in cases:
            lines = result.stdout.strip().splitlines()
            verdict = lines[-1] if lines else ""
            found = verdict_areas(verdict)
            misses = []
            if result.returncode != status:
                misses.append(f"exit {result.returncode}, expected {status}")
            if not verdict.startswith(start):
                misses.append("verdict")
            misses += [f"{word} not named" for word in names if word not in verdict]
            for layer, area in areas.items():
                if layer not in found or abs(found[layer] - area) > 1e-6:
                    misses.append(f"{layer} area {found.get(layer)}, expected {area:.6g}")
            ok = not misses
            print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, {verdict}")
            if not ok:
                print("     " + "; ".join(misses))
                print(result.stdout + result.stderr)
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["--build"]:
        build(sys.argv[2])
        sys.exit(0)
    sys.exit(main())
