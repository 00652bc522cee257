#!/usr/bin/env python3
"""Scan chains of a routed ASAP7 netlist: length, inversion parity and clock of each."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
CLOCK_GATE = re.compile(r"ICG")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
MACRO_PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
DECLARATIONS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


class ChainError(Exception):
    pass


class Ports:
    """Port bits declared in a netlist, and the range of each bus."""

    def __init__(self, text):
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                self.buses[name] = (int(msb), int(lsb))
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{b}]" for b in range(low, high + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def connect(self, body, instance):
        """Net of every pin bit of a hard macro instance, bus pins written as concatenations."""
        pins = {}
        for pin, connection in MACRO_PIN.findall(body):
            pin = pin.lstrip("\\")
            connection = connection.strip()
            if pin not in self.buses:
                pins[pin] = connection
                continue
            msb, lsb = self.buses[pin]
            order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
            if not (connection.startswith("{") and connection.endswith("}")):
                raise ChainError(f"cannot read pin {pin} of {instance}: {connection[:60]}")
            nets = [net.strip() for net in connection[1:-1].split(",")]
            if len(nets) != len(order) or any(":" in net for net in nets):
                raise ChainError(f"cannot read pin {pin} of {instance}: {len(nets)} nets on {len(order)} bits")
            pins.update({f"{pin}[{bit}]": net for bit, net in zip(order, nets)})
        return pins


class Netlist:
    def __init__(self, text, macros=None):
        ports = Ports(text)
        self.inputs = ports.inputs
        self.outputs = ports.outputs
        macros = macros or {}

        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in DECLARATIONS:
                continue
            name = name.strip()
            if cell in macros:
                pins = macros[cell].connect(body, name)
                outputs = macros[cell].outputs
            else:
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                outputs = OUTPUT_PINS
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in outputs and net:
                    if net in self.driver:
                        raise ChainError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if not self.cells:
            raise ChainError("no cell instances found")

    def width(self, bus, ports):
        return len([p for p in ports if p.startswith(bus + "[")])

    def clock_of(self, name):
        return self.clock_source(self.pins[name].get("CLK"), name)

    def clock_source(self, net, name):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net
            if net not in self.driver:
                raise ChainError(f"clock net {net} of {name} has no driver")
            cell_name, _ = self.driver[net]
            cell = self.cells[cell_name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[cell_name].get("A")
            elif CLOCK_GATE.match(cell):
                net = self.pins[cell_name].get("CLK")
            else:
                raise ChainError(f"clock of {name} passes through {cell} {cell_name}")
        raise ChainError(f"clock of {name} cannot be traced")

    def enable_source(self, name):
        """Port behind a test enable, through buffers and inverter pairs."""
        net = self.pins[name].get("SE")
        inversions = 0
        while net not in self.inputs:
            if net not in self.driver:
                raise ChainError(f"test enable of {name} is driven by {net or 'nothing'}")
            cell_name, _ = self.driver[net]
            cell = self.cells[cell_name]
            if INVERTER.match(cell):
                inversions += 1
            elif not BUFFER.match(cell):
                raise ChainError(f"test enable of {name} passes through {cell} {cell_name}")
            net = self.pins[cell_name].get("A")
        if inversions % 2:
            raise ChainError(f"test enable of {name} is {net} inverted")
        return net

    def behind_buffers(self, net):
        """First net behind a chain of buffers and inverters, and the inversions on the way."""
        inversions = 0
        seen = set()
        while net and net not in self.inputs and net in self.driver:
            if net in seen:
                raise ChainError(f"buffers loop at net {net}")
            seen.add(net)
            cell_name, _ = self.driver[net]
            cell = self.cells[cell_name]
            if INVERTER.match(cell):
                inversions += 1
            elif not BUFFER.match(cell):
                break
            net = self.pins[cell_name].get("A")
        return net, inversions

    def trace(self, index):
        """Walk back from scan_out[index] to a scan input."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        on_chain = set()
        while True:
            if net in self.inputs:
                if net != f"scan_in[{index}]":
                    raise ChainError(f"chain {index} starts at {net}")
                break
            if net not in self.driver:
                raise ChainError(f"chain {index} reaches net {net}, which has no driver")
            cell_name, pin = self.driver[net]
            cell = self.cells[cell_name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                if cell_name in on_chain:
                    raise ChainError(f"chain {index} loops at {cell_name}")
                on_chain.add(cell_name)
                flops.append(cell_name)
                inversions += 1
                net = self.pins[cell_name].get("SI")
            elif BUFFER.match(cell):
                net = self.pins[cell_name].get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pins[cell_name].get("A")
            else:
                raise ChainError(f"chain {index} passes through {cell} {cell_name} at net {net}")
            if not net:
                raise ChainError(f"chain {index} has an open scan input at {cell_name}")
        flops.reverse()
        return flops, inversions % 2


def read_chains(path):
    with open(path) as handle:
        netlist = Netlist(handle.read())
    return check_chains(netlist, range(scan_width(netlist)))


def scan_width(netlist):
    count = netlist.width("scan_out", netlist.outputs)
    if count == 0 or count != netlist.width("scan_in", netlist.inputs):
        raise ChainError(f"scan ports do not match: {count} outputs")
    return count


def check_chains(netlist, indexes):
    """Trace the chains of the given indexes, which must hold every scan flop of the netlist."""
    chains = []
    owner = {}
    for index in indexes:
        flops, parity = netlist.trace(index)
        if not flops:
            raise ChainError(f"chain {index} holds no scan flop")
        clocks = {netlist.clock_of(flop) for flop in flops}
        if len(clocks) != 1:
            raise ChainError(f"chain {index} mixes clocks {sorted(clocks)}")
        for flop in flops:
            if flop in owner:
                raise ChainError(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
        chains.append((index, clocks.pop(), flops, parity))

    scan_flops = {n for n, c in netlist.cells.items() if SCAN_FLOP.match(c)}
    missing = sorted(scan_flops - set(owner))
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # Clock gates must pass the clock while shifting.
    gates = {n for n, c in netlist.cells.items() if CLOCK_GATE.match(c)}
    for name in sorted(scan_flops | gates):
        if netlist.enable_source(name) != "scan_en":
            raise ChainError(f"test enable of {name} is not scan_en")
    return chains, len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    try:
        chains, gates = read_chains(args.netlist)
    except (ChainError, OSError) as error:
        print(f"scan_chains: {args.netlist}: {error}", file=sys.stderr)
        return 1

    # index clock length parity, one chain a line
    with open(args.output, "w") as table:
        for index, clock, flops, parity in chains:
            table.write(f"{index} {clock} {len(flops)} {parity}\n")
    for index, clock, flops, parity in chains:
        print(f"chain {index}: {clock}, {len(flops)} flops, "
              f"{'inverting' if parity else 'non-inverting'}, {flops[0]} to {flops[-1]}")
    print(f"{sum(len(c[2]) for c in chains)} scan flops and {gates} clock gates enabled by scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
