"""Manifest of the hand-off folder, with the verdict of each read-back"""

import argparse
import os
import re
import subprocess
import sys

CHECKS = {
    "lef": "LEF pins and outline against the GDS (KLayout)",
    "lib": "Liberty port slack against the netlist and SPEF (sta)",
    "sdc": "SDC with the netlist and SPEF against the sign-off slack (sta)",
}

# Which read-back reads each kind of file
READERS = [
    (r"\.gds$", ["lef"]),
    (r"\.lef$", ["lef"]),
    (r"\.lib$", ["lib"]),
    (r"\.v$", ["lib", "sdc"]),
    (r"\.SS\.spef$", ["lib", "sdc"]),
    (r"\.FF\.spef$", ["lib", "sdc"]),
    (r"\.sdc$", ["sdc"]),
]


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], capture_output=True, text=True,
                          check=True).stdout.strip()


def verdict(path):
    if not os.path.exists(path):
        return "not run", []
    lines = open(path, errors="replace").read().splitlines()
    figures = [line[len("FIGURE "):] for line in lines if line.startswith("FIGURE ")]
    fails = [line for line in lines if line.startswith("FAIL ")]
    if fails:
        return "FAIL", fails
    if any(line.startswith("PASS ") for line in lines):
        return "PASS", figures
    return "no verdict", lines[-3:]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--run", default="unrecorded")
    parser.add_argument("--levels", default="corr_band naryn_corr")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    commit = git(args.root, "rev-parse", "--short", "HEAD")
    changed = [line for line in git(args.root, "status", "--porcelain").splitlines() if line]
    if changed:
        commit += f" (work tree dirty, {len(changed)} paths)"

    # HANDOFF_RUN is one run name, or LEVEL=RUN pairs.
    runs = dict(pair.split("=", 1) for pair in args.run.split() if "=" in pair)
    levels = args.levels.split()

    def run_of(level):
        if not runs:
            return args.run
        if level == "both":
            return ", ".join(f"{runs.get(name, 'unrecorded')}" for name in levels)
        return runs.get(level, "unrecorded")

    results = {}
    for level in levels:
        for check in CHECKS:
            results[(check, level)] = verdict(os.path.join(args.folder, "checks", f"{check}_{level}.log"))

    rows = []
    misses = []
    for line in open(args.sources):
        name, level, aspect, source = line.rstrip("\n").split("\t")
        if not os.path.exists(os.path.join(args.folder, name)):
            misses.append(f"{name} is missing from the folder")
        readers = next((checks for pattern, checks in READERS if re.search(pattern, name)), [])
        if readers:
            states = [f"{check} {results[(check, level)][0]}" for check in readers]
            read = ", ".join(states)
        else:
            read = "none"
            misses.append(f"{name} is read back by no program")
        source = source.replace(os.path.realpath(args.root) + "/", "").replace(args.root + "/", "")
        rows.append((name, level, aspect, source, run_of(level), commit, read))

    checks = []
    for (check, level), (state, details) in results.items():
        shown = details if state != "PASS" else [figure for figure in details][:12]
        checks.append((f"{check}_{level}", level, state, "; ".join(shown) or "-"))
        if state != "PASS":
            misses.append(f"read-back {check} of {level}: {state}")

    text = [
        f"Naryn-CORR hand-off, release {args.release}",
        "=" * len(f"Naryn-CORR hand-off, release {args.release}"),
        "",
        f"Release {args.release}, built by ``make handoff`` from commit {commit}, run {args.run}.",
        "Each file lists the level and the mode or corner it serves, where it was",
        "taken from, and the read-backs that read it.",
        "",
        "Files",
        "-----",
        "",
        table(rows, ("File", "Level", "Mode or corner", "Source", "Run", "Commit", "Read back by")),
        "",
        "Read-backs",
        "----------",
        "",
    ]
    for check, description in CHECKS.items():
        text.append(f"``{check}``: {description}.")
    text += ["", table(checks, ("Read-back", "Level", "Verdict", "Figures or failures")), "", "Misses", "------", ""]
    text += [f"- {miss}" for miss in misses] if misses else ["None."]
    with open(os.path.join(args.folder, "MANIFEST.rst"), "w") as out:
        out.write("\n".join(text) + "\n")

    failed = [miss for miss in misses if miss.startswith("read-back") or "missing" in miss]
    for miss in misses:
        print(f"{'FAIL' if miss in failed else 'MISS'} handoff: {miss}")
    print(f"manifest: {os.path.join(args.folder, 'MANIFEST.rst')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
