#!/usr/bin/env python3
"""Put the routed nets of the scratch layout into the patched DEF.

The scratch layout held every other net as special wiring, so only the
listed nets are taken from it; each replaces the unrouted statement of the
same net in the patched DEF.
"""

import argparse
import re
import sys


def net_statements(lines):
    """Start and end line of each net's statement in the NETS section."""
    statements = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r'NETS \d+ ;', line):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(';'):
            statements[name] = (start, index)
            start = None
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True, help='file with one routed net a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().split('\n')
    scratch = open(args.scratch).read().split('\n')
    patched_nets = net_statements(patched)
    scratch_nets = net_statements(scratch)
    replacements = {}
    for net in nets:
        if net not in patched_nets:
            continue
        if net not in scratch_nets:
            sys.exit(f'splice: {net} is not a net of the scratch layout')
        start, end = scratch_nets[net]
        statement = scratch[start:end + 1]
        if not any('+ ROUTED' in line for line in statement):
            sys.exit(f'splice: {net} has no routing in the scratch layout')
        replacements[patched_nets[net]] = statement
    result = []
    skip_to = -1
    starts = {start: (start, end) for start, end in replacements}
    for index, line in enumerate(patched):
        if index <= skip_to:
            continue
        if index in starts:
            span = starts[index]
            result.extend(replacements[span])
            skip_to = span[1]
            continue
        result.append(line)
    open(args.out, 'w').write('\n'.join(result))
    print(f'splice: {len(replacements)} nets routed from the scratch layout')


if __name__ == '__main__':
    main()
