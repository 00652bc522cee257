#!/usr/bin/env python3
"""Fails a placement whose logs show an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply."""

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef  # noqa: E402

STAGES = ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]

UNMATCHED = re.compile(r"\[(?:WARNING|ERROR) STA-\d+\][^\n]*\bnot found\b")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")
ERROR = re.compile(r"^\[ERROR [A-Z]+-\d+\].*$", re.M)
SUPPLY = re.compile(r"^\[(?:WARNING|ERROR) PDN-\d+\].*$|^.*\b(?:VDD|VSS)\b.*\b(?:unconnected|not connected|floating)\b.*$",
                    re.M)
PLACEMENT = re.compile(r"Placement violations (\d*)\s*\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="the flow's log folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    args = parser.parse_args()

    failed = []

    def check(item, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<14} {text}")
        if not ok:
            failed.append(item)

    logs = {}
    for stage in STAGES:
        path = os.path.join(args.logs, f"{stage}.log")
        if os.path.exists(path):
            with open(path, errors="replace") as handle:
                logs[stage] = handle.read()
    missing = [stage for stage in STAGES if stage not in logs]
    check("logs", not missing, f"{len(logs)} of {len(STAGES)} stage logs" +
          (f"; missing {', '.join(missing)}" if missing else ""))

    # Constraints
    unmatched = [f"{stage}: {line.strip()}" for stage, text in logs.items() for line in UNMATCHED.findall(text)]
    check("unmatched", "2_1_floorplan" in logs and not unmatched,
          f"{len(unmatched)} constraint objects not found" + (f": {unmatched[0]}" if unmatched else ""))

    counts = UNCONSTRAINED.findall(logs.get("2_1_floorplan", ""))
    setup_ran = "check_setup" in logs.get("2_1_floorplan", "")
    total = sum(int(count) for count in counts)
    check("unconstrained", setup_ran and total == 0,
          f"{total} unconstrained endpoints after check_setup" if setup_ran else "no check_setup in the floorplan log")

    # Macros
    errors = [f"{stage}: {line}" for stage, text in logs.items() for line in ERROR.findall(text)]
    check("errors", not errors, f"{len(errors)} errors in the stage logs" + (f": {errors[0]}" if errors else ""))

    found = PLACEMENT.findall(logs.get("3_5_place_dp", ""))
    violations = [int(count) for count in found if count]
    check("placement", bool(found) and not any(violations),
          f"check_placement reported {sum(violations)} violations" if found else "no check_placement result in the log")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                  + glob.glob(os.path.join(platform, "fake*.lef"))) + args.lef
    try:
        design = read_def(args.def_file)
        sizes, blocks = read_lef(lefs)
    except (OSError, ValueError) as error:
        check("macros", False, str(error))
        design = None
    if design:
        macros = {name: c for name, c in design["components"].items() if c["master"] in blocks}
        die = design["die"]
        faults = []
        for name, component in macros.items():
            if component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component['status']}, not fixed")
                continue
            b = box(component, sizes)
            if not (die[0] <= b[0] and die[1] <= b[1] and b[2] <= die[2] and b[3] <= die[3]):
                faults.append(f"{name} lies outside the die")
            for other, other_component in macros.items():
                if other > name and other_component["x"] is not None:
                    o = box(other_component, sizes)
                    if b[0] < o[2] and o[0] < b[2] and b[1] < o[3] and o[1] < b[3]:
                        faults.append(f"{name} overlaps {other}")
        check("macros", bool(macros) and not faults,
              f"{len(macros)} macros fixed, inside the die and apart" if not faults else "; ".join(faults[:4]))

    # Supply
    supply = [f"{stage}: {line.strip()}" for stage, text in logs.items() for line in SUPPLY.findall(text)]
    check("supply", "2_4_floorplan_pdn" in logs and not supply,
          f"{len(supply)} supply warnings" + (f": {supply[0][:300]}" if supply else ""))

    if failed:
        print(f"placement log check failed: {', '.join(failed)}")
        return 1
    print("placement log check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
