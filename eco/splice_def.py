#!/usr/bin/env python3
"""Splice the changed nets' routing from the router's scratch DEF into the edited DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r'^NETS\s+\d+\s*;', line):
            inside = True
            continue
        if line.startswith('END NETS'):
            return entries
        if not inside:
            continue
        match = re.match(r'^\s*-\s+(\S+)', line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(';'):
            entries[name] = (start, index)
            start = None
    sys.exit('splice_def: no end of the NETS section')


parser = argparse.ArgumentParser()
parser.add_argument('--edited', required=True)
parser.add_argument('--routed', required=True)
parser.add_argument('--nets', required=True)
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

edited = open(args.edited).read().split('\n')
routed = open(args.routed).read().split('\n')
changed = [name for name in open(args.nets).read().split() if name]
edited_entries = net_entries(edited)
routed_entries = net_entries(routed)

# DEF escapes brackets in names; the list holds the database's names
replacements = {}
for name in changed:
    if name not in edited_entries or name not in routed_entries:
        sys.exit(f'splice_def: net {name} missing from a DEF')
    start, end = routed_entries[name]
    entry = routed[start:end + 1]
    if not any('ROUTED' in line for line in entry):
        sys.exit(f'splice_def: net {name} has no routing in {args.routed}')
    replacements[edited_entries[name][0]] = (edited_entries[name][1], entry)

output = []
index = 0
while index < len(edited):
    if index in replacements:
        end, entry = replacements[index]
        output.extend(entry)
        index = end + 1
    else:
        output.append(edited[index])
        index += 1
open(args.output, 'w').write('\n'.join(output))
print(f'splice_def: {len(replacements)} nets spliced into {args.output}')
