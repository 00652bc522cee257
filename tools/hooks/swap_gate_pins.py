#!/usr/bin/env python3
"""Copy of a netlist in which two cell instances trade the nets on one pin."""
import argparse
import re
import sys


def pin_span(text, instance, pin):
    head = re.search(r'\s\\?' + re.escape(instance) + r'\s+\(', text)
    if not head:
        sys.exit(f'swap_gate_pins: no instance {instance}')
    end = text.index(');', head.end())
    match = re.compile(r'\.' + pin + r'\(([^()]*)\)').search(text, head.end(), end)
    if not match:
        sys.exit(f'swap_gate_pins: {instance} has no pin {pin}')
    return match.span(1)


parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('pin')
parser.add_argument('first')
parser.add_argument('second')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

text = open(args.netlist).read()
first = pin_span(text, args.first, args.pin)
second = pin_span(text, args.second, args.pin)
first_net = text[first[0]:first[1]].strip()
second_net = text[second[0]:second[1]].strip()
if first_net == second_net:
    sys.exit(f'swap_gate_pins: both instances have {first_net} on {args.pin}')

# Replace the later span first, so that the earlier one keeps its place.
for (start, end), net in sorted([(first, second_net), (second, first_net)], reverse=True):
    text = text[:start] + net + text[end:]
open(args.output, 'w').write(text)
print(f'swap_gate_pins: {args.first}.{args.pin} now {second_net}, '
      f'{args.second}.{args.pin} now {first_net}')
