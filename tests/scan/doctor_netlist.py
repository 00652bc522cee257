#!/usr/bin/env python3
"""Write a copy of a routed netlist with one scan fault, to see the scan checks fail."""

import argparse
import re
import sys

from scan_chains import CLOCK_GATE, SCAN_FLOP, Netlist


def rewire(text, instance, pin, net):
    heads = [m.end() for m in re.finditer(r"\s" + re.escape(instance) + r"\s*\(", text)]
    if len(heads) != 1:
        sys.exit(f"doctor_netlist: instance {instance} found {len(heads)} times")
    end = text.index(");", heads[0])
    body = text[heads[0]:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"doctor_netlist: pin {pin} of {instance} found {count} times")
    return text[:heads[0]] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut", "swap", "gate", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)
    middle = {}
    for index in (1, 2, 3):
        flops, _ = netlist.trace(index)
        middle[index] = flops

    # Stage k + 1 of chain 2 reads the scan input of stage k, so stage k drops out.
    if args.fault == "cut":
        flops = middle[2]
        k = len(flops) // 2
        text = rewire(text, flops[k + 1], "SI", netlist.pins[flops[k]]["SI"])
        note = f"chain 2: {flops[k]} bypassed"

    # Two stages of chains 1 and 3, at different depths, trade scan inputs.
    elif args.fault == "swap":
        first = middle[1][len(middle[1]) // 3]
        second = middle[3][2 * len(middle[3]) // 3]
        first_si = netlist.pins[first]["SI"]
        second_si = netlist.pins[second]["SI"]
        text = rewire(text, first, "SI", second_si)
        text = rewire(text, second, "SI", first_si)
        note = f"scan inputs of {first} and {second} swapped"

    # The first clock gate in front of a scan flop loses its test enable.
    elif args.fault == "gate":
        gates = set()
        for name, cell in netlist.cells.items():
            if SCAN_FLOP.match(cell):
                driver = netlist.driver.get(netlist.pins[name]["CLK"])
                if driver and CLOCK_GATE.match(netlist.cells[driver[0]]):
                    gates.add(driver[0])
        if not gates:
            sys.exit("doctor_netlist: no clock gate drives a scan flop")
        gate = sorted(gates)[0]
        text = rewire(text, gate, "SE", "1'b0")
        note = f"{gate} test enable tied low"

    # One flop in the middle of chain 2 loses its scan enable.
    else:
        flop = middle[2][len(middle[2]) // 2]
        text = rewire(text, flop, "SE", "1'b0")
        note = f"{flop} scan enable tied low"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"doctor_netlist: {args.fault}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
