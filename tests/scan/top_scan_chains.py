#!/usr/bin/env python3
"""Scan chains of the routed top, with the partition's chains behind its instances."""

import argparse
import re
import sys

from scan_chains import ChainError, Netlist, Ports, check_chains, scan_width

PARTITION = "corr_band"

# Top port behind each clock pin of band k
BAND_CLOCKS = {"clk_core": "clk_core", "clk_smp": "clk_smp{k}"}


def read_partition(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^\s*module\s+{PARTITION}\s*\(", text, re.M):
        raise ChainError(f"{path} defines no module {PARTITION}")
    try:
        netlist = Netlist(text)
        chains, gates = check_chains(netlist, range(scan_width(netlist)))
    except ChainError as error:
        raise ChainError(f"partition {path}: {error}") from error
    return Ports(text), chains, gates


def port_behind(netlist, instance, pin):
    """Top port that drives a pin of a partition through buffers and inverter pairs."""
    net = netlist.pins[instance].get(pin)
    source, inversions = netlist.behind_buffers(net)
    if source not in netlist.inputs:
        raise ChainError(f"{instance}/{pin} is driven from {source or 'nothing'}, not a top port")
    if inversions % 2:
        raise ChainError(f"{instance}/{pin} is {source} inverted")
    return source


def band_chain(netlist, instance, pin_index, index):
    """Inversions between the top's scan ports and one partition chain, which must meet them."""
    end, out_inversions = netlist.behind_buffers(f"scan_out[{index}]")
    expected = (instance, f"scan_out[{pin_index}]")
    if netlist.driver.get(end) != expected:
        found = netlist.driver.get(end)
        where = f"{found[0]}/{found[1]}" if found else f"net {end}"
        if found and netlist.cells[found[0]] != PARTITION:
            where = f"{netlist.cells[found[0]]} {found[0]}"
        raise ChainError(f"chain {index} ends at {where}, not {instance}/scan_out[{pin_index}]")

    start, in_inversions = netlist.behind_buffers(netlist.pins[instance].get(f"scan_in[{pin_index}]"))
    if start != f"scan_in[{index}]":
        found = netlist.driver.get(start)
        where = f"{netlist.cells[found[0]]} {found[0]}" if found else start
        raise ChainError(f"chain {index} starts at {where}, not scan_in[{index}]")
    return out_inversions + in_inversions


def read_top(top_path, partition_path):
    ports, partition_chains, partition_gates = read_partition(partition_path)
    with open(top_path) as handle:
        netlist = Netlist(handle.read(), {PARTITION: ports})
    count = scan_width(netlist)

    # Partition instances in band order
    found = {n for n, c in netlist.cells.items() if c == PARTITION}
    bands = [f"u_band{k}" for k in range(len(found))]
    if not found or set(bands) != found:
        raise ChainError(f"partition instances are {sorted(found)}, expected u_band0 and on")
    per_band = len(partition_chains)
    own = range(len(bands) * per_band, count)
    if not own:
        raise ChainError(f"{count} scan ports leave no chain for the top's own flops")

    chains = []
    for k, instance in enumerate(bands):
        for pin in ("scan_en", "scan_mode"):
            if port_behind(netlist, instance, pin) != pin:
                raise ChainError(f"{instance}/{pin} is not driven from {pin}")
        clocks = {}
        for pin, port in BAND_CLOCKS.items():
            clocks[pin] = netlist.clock_source(netlist.pins[instance].get(pin), f"{instance}/{pin}")
            if clocks[pin] != port.format(k=k):
                raise ChainError(f"{instance}/{pin} is clocked from {clocks[pin]}, not {port.format(k=k)}")
        for index, clock, flops, parity in partition_chains:
            if clock not in clocks:
                raise ChainError(f"partition chain {index} is clocked from {clock}, which the top does not map")
            top_index = k * per_band + index
            inversions = band_chain(netlist, instance, index, top_index)
            chains.append((top_index, clocks[clock], len(flops), (parity + inversions) % 2,
                           f"{instance} chain {index}"))

    own_chains, gates = check_chains(netlist, own)
    for index, clock, flops, parity in own_chains:
        chains.append((index, clock, len(flops), parity, f"{flops[0]} to {flops[-1]}"))
    partition_flops = sum(len(c[2]) for c in partition_chains)
    summary = (f"{len(bands)} x {partition_flops} partition scan flops and "
               f"{sum(len(c[2]) for c in own_chains)} top scan flops, "
               f"{len(bands)} x {partition_gates} partition clock gates and {gates} top "
               f"clock gates enabled by scan_en")
    return chains, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("partition", help="routed netlist of the partition")
    parser.add_argument("-o", "--output", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    try:
        chains, summary = read_top(args.netlist, args.partition)
    except (ChainError, OSError) as error:
        print(f"top_scan_chains: {args.netlist}: {error}", file=sys.stderr)
        return 1

    # index clock length parity, one chain a line, as for the partition
    with open(args.output, "w") as table:
        for index, clock, length, parity, _ in chains:
            table.write(f"{index} {clock} {length} {parity}\n")
    for index, clock, length, parity, where in chains:
        print(f"chain {index}: {clock}, {length} flops, "
              f"{'inverting' if parity else 'non-inverting'}, {where}")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
