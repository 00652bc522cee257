#!/usr/bin/env python3
"""Change list of the metal-only ECO, for the mask shop and the chip team."""
import argparse
import os
import re
import sys

FUNCTIONS = {
    "INV": "Y = !A",
    "BUF": "Y = A",
    "NAND2": "Y = !(A & B)",
    "NOR2": "Y = !(A | B)",
    "AOI21": "Y = !(A1 & A2 | B)",
    "OAI21": "Y = !((A1 | A2) & B)",
    "AOI22": "Y = !(A1 & A2 | B1 & B2)",
    "OAI22": "Y = !((A1 | A2) & (B1 | B2))",
    "AO22": "Y = A1 & A2 | B1 & B2",
    "XOR2": "Y = A ^ B",
}


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def fail(message):
    sys.exit(f"eco_change_list: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path).read().splitlines()


def spares(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["name", "master", "x_um", "y_um", "cluster", "nets"]:
        fail(f"{path} is not a used-spare listing")
    rows = []
    for line in lines[1:]:
        name, master, x, y, cluster, nets = line.split("\t")
        kind = re.sub(r"x[0-9p]+_ASAP7.*$", "", master)
        if kind not in FUNCTIONS:
            fail(f"{name}: no function known for {master}")
        pins = dict(pair.split("=", 1) for pair in nets.split())
        tied = [pin for pin, net in pins.items() if re.match(r"spare_.*_lo[0-9]+$", net)]
        function = FUNCTIONS[kind] + (f", {' and '.join(tied)} tied low" if tied else "")
        rows.append((name, cluster, master, function, nets))
    return rows


def layers(path):
    rows = []
    verdict = None
    for line in read_lines(path):
        fields = line.split()
        if len(fields) >= 5 and fields[3] == "different":
            rows.append((fields[0], fields[1], fields[2], fields[4]))
        if line.startswith("GDS XOR "):
            verdict = line
    if verdict is None:
        fail(f"{path} has no verdict")
    return rows, verdict


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True,
                    help="LEVEL:USED_TSV:CHANGED_NETS:GDS_XOR_REPORT")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = ["Release 1.3 change list", "=======================", ""]
for entry in args.level:
    level, used, changed, xor = entry.split(":")
    nets = [name for name in read_lines(changed) if name]
    if not nets:
        fail(f"{changed} lists no net")
    spare_rows = spares(used)
    layer_rows, verdict = layers(xor)
    text += [level, "-" * len(level), ""]
    if spare_rows:
        text += [f"{len(spare_rows)} spare cells take a function:", ""]
        text += table(spare_rows, ("Spare", "Cluster", "Cell", "Function", "Nets"))
    else:
        text += ["No spare cell is used."]
    text += ["", f"{len(nets)} nets are routed again, each as a whole:", ""]
    text += [" ".join(f"``{name}``" for name in nets), ""]
    text += [f"{len(layer_rows)} GDS layers differ from release 1.2's:", ""]
    text += table(layer_rows, ("Layer", "GDS", "Class", "XOR area (um2)"))
    text += ["", verdict, ""]

with open(args.output, "w") as out:
    out.write("\n".join(text))
print(f"eco_change_list: {args.output}")
