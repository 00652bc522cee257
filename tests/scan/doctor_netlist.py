#!/usr/bin/env python3
"""Write a copy of a routed netlist with one scan fault, to see the scan checks fail."""

import argparse
import re
import sys

from scan_chains import CLOCK_GATE, SCAN_FLOP, Netlist, Ports

PARTITION_FAULTS = ["cut", "swap", "gate", "enable"]
TOP_FAULTS = ["top-cut", "top-swap-out", "top-swap-in", "top-gate", "top-enable"]


def instance_body(text, instance):
    heads = [m.end() for m in re.finditer(r"\s" + re.escape(instance) + r"\s*\(", text)]
    if len(heads) != 1:
        sys.exit(f"doctor_netlist: instance {instance} found {len(heads)} times")
    return heads[0], text.index(");", heads[0])


# An escaped name ends at white space, so one is kept after it.
def spaced(net):
    return net + " " if net.startswith("\\") else net


def rewire(text, instance, pin, net):
    head, end = instance_body(text, instance)
    body = text[head:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({spaced(net)})", body)
    if count != 1:
        sys.exit(f"doctor_netlist: pin {pin} of {instance} found {count} times")
    return text[:head] + changed + text[end:]


def rewire_bit(text, instance, ports, bus, bit, net):
    """Connect one bit of a bus pin of a partition instance to another net."""
    head, end = instance_body(text, instance)
    body = text[head:end]
    concatenation = re.search(r"\." + bus + r"\s*\(\s*\{([^{}]*)\}\s*\)", body)
    if concatenation:
        msb, lsb = ports.buses[bus]
        order = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
        nets = [n.strip() for n in concatenation.group(1).split(",")]
        nets[order.index(bit)] = net
        listed = " , ".join(spaced(n) for n in nets)
        changed = body[:concatenation.start(1)] + " " + listed + " " + body[concatenation.end(1):]
    else:
        changed, count = re.subn(r"\.\\" + re.escape(f"{bus}[{bit}]") + r"\s+\([^()]*\)",
                                 lambda _: f".\\{bus}[{bit}] ({spaced(net)})", body)
        if count != 1:
            sys.exit(f"doctor_netlist: pin {bus}[{bit}] of {instance} found {count} times")
    return text[:head] + changed + text[end:]


def gate_of_scan_flop(netlist):
    gates = set()
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell):
            driver = netlist.driver.get(netlist.pins[name]["CLK"])
            if driver and CLOCK_GATE.match(netlist.cells[driver[0]]):
                gates.add(driver[0])
    if not gates:
        sys.exit("doctor_netlist: no clock gate drives a scan flop")
    return sorted(gates)[0]


def doctor_partition(fault, text, netlist):
    middle = {}
    for index in (1, 2, 3):
        flops, _ = netlist.trace(index)
        middle[index] = flops

    # Stage k + 1 of chain 2 reads the scan input of stage k, so stage k drops out.
    if fault == "cut":
        flops = middle[2]
        k = len(flops) // 2
        text = rewire(text, flops[k + 1], "SI", netlist.pins[flops[k]]["SI"])
        note = f"chain 2: {flops[k]} bypassed"

    # Two stages of chains 1 and 3, at different depths, trade scan inputs.
    elif fault == "swap":
        first = middle[1][len(middle[1]) // 3]
        second = middle[3][2 * len(middle[3]) // 3]
        first_si = netlist.pins[first]["SI"]
        second_si = netlist.pins[second]["SI"]
        text = rewire(text, first, "SI", second_si)
        text = rewire(text, second, "SI", first_si)
        note = f"scan inputs of {first} and {second} swapped"

    # The first clock gate in front of a scan flop loses its test enable.
    elif fault == "gate":
        gate = gate_of_scan_flop(netlist)
        text = rewire(text, gate, "SE", "1'b0")
        note = f"{gate} test enable tied low"

    # One flop in the middle of chain 2 loses its scan enable.
    else:
        flop = middle[2][len(middle[2]) // 2]
        text = rewire(text, flop, "SE", "1'b0")
        note = f"{flop} scan enable tied low"
    return text, note


def doctor_top(fault, text, netlist, ports):
    # Stage k + 1 of chain 20 reads the scan input of stage k, as in the partition.
    if fault == "top-cut":
        flops, _ = netlist.trace(20)
        k = len(flops) // 2
        text = rewire(text, flops[k + 1], "SI", netlist.pins[flops[k]]["SI"])
        note = f"chain 20: {flops[k]} bypassed"

    # The top's wires on scan_out[1] and scan_out[2] of band 0 trade places.
    elif fault == "top-swap-out":
        first = netlist.pins["u_band0"]["scan_out[1]"]
        second = netlist.pins["u_band0"]["scan_out[2]"]
        text = rewire_bit(text, "u_band0", ports, "scan_out", 1, second)
        text = rewire_bit(text, "u_band0", ports, "scan_out", 2, first)
        note = f"u_band0 scan_out[1] and scan_out[2] swapped ({first}, {second})"

    # The first chains of bands 0 and 1 take each other's scan input.
    elif fault == "top-swap-in":
        first = netlist.pins["u_band0"]["scan_in[0]"]
        second = netlist.pins["u_band1"]["scan_in[0]"]
        text = rewire_bit(text, "u_band0", ports, "scan_in", 0, second)
        text = rewire_bit(text, "u_band1", ports, "scan_in", 0, first)
        note = f"scan_in[0] of u_band0 and u_band1 swapped ({first}, {second})"

    elif fault == "top-gate":
        gate = gate_of_scan_flop(netlist)
        text = rewire(text, gate, "SE", "1'b0")
        note = f"{gate} test enable tied low"

    # One flop in the middle of the clk_cfg chain loses its scan enable.
    else:
        flops, _ = netlist.trace(22)
        flop = flops[len(flops) // 2]
        text = rewire(text, flop, "SE", "1'b0")
        note = f"{flop} scan enable tied low"
    return text, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=PARTITION_FAULTS + TOP_FAULTS)
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of the partition, for a fault of the top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault in TOP_FAULTS:
        if not args.partition:
            sys.exit(f"doctor_netlist: {args.fault} needs --partition")
        with open(args.partition) as handle:
            ports = Ports(handle.read())
        text, note = doctor_top(args.fault, text, Netlist(text, {"corr_band": ports}), ports)
    else:
        text, note = doctor_partition(args.fault, text, Netlist(text))

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"doctor_netlist: {args.fault}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
