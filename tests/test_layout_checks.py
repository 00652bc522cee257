#!/usr/bin/env python3
"""Runs the floorplan and placement-log checks on good and doctored inputs."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN = "tests/cases/floorplan"
LOGS = "tests/cases/place_logs"
FILL = ["--lef", f"{FLOORPLAN}/fill.lef"]


def floorplan(def_name, config="config.mk"):
    return ["scripts/check_floorplan.py", "--def", f"{FLOORPLAN}/{def_name}",
            "--config", f"{FLOORPLAN}/{config}", *FILL]


def place_logs(case, def_case="good"):
    return ["scripts/check_place_logs.py", "--logs", f"{LOGS}/{case}",
            "--def", f"{LOGS}/{def_case}/place.def", *FILL]


# (name, command, rule that must fail, or None for a clean pass)
CASES = [
    ("floorplan good", floorplan("good.def"), None),
    ("floorplan orientation", floorplan("bad_orient.def"), "macro_orient"),
    ("floorplan pin side", floorplan("bad_pins.def"), "pins"),
    ("floorplan scan domains", floorplan("bad_scan.def"), "scan"),
    ("floorplan halo", floorplan("bad_halo.def"), "macro_halo"),
    ("floorplan die", floorplan("bad_die.def"), "die"),
    ("floorplan utilization", floorplan("bad_util.def"), "utilization"),
    ("floorplan layers", floorplan("good.def", "bad_layers.mk"), "layers"),
    ("floorplan missing DEF", floorplan("absent.def"), "read"),
    ("place logs good", place_logs("good"), None),
    ("place logs unconstrained", place_logs("unconstrained"), "unconstrained"),
    ("place logs unmatched", place_logs("unmatched"), "unmatched"),
    ("place logs supply", place_logs("supply"), "supply"),
    ("place logs placement", place_logs("placement"), "placement"),
    ("place logs macro", place_logs("good", "macro"), "macros"),
    ("place logs missing", place_logs("absent"), "logs"),
]


def main():
    passed = failed = 0
    for name, command, rule in CASES:
        run = subprocess.run([sys.executable, *command], cwd=ROOT, capture_output=True, text=True)
        failures = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        if rule is None:
            ok = run.returncode == 0 and not failures
        else:
            ok = run.returncode == 1 and rule in failures
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {run.returncode}, failed {', '.join(failures) or 'nothing'}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
