#!/usr/bin/env python3
"""Released tile against the patched one: every difference of cells,
connections, places and wires must be one that the patch lists.

Prints the patch's cell list and the layers whose wiring changed, and exits
1 on any difference outside the patch. Nets that the router moved to make
way for the new wires, after the splice, are reported apart.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_netlist(path):
    """Instances with their master and connections, in DEF spelling."""
    text = re.sub(r'//[^\n]*', '', open(path).read())
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    cells = {}
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        match = re.match(r'(\S+) (\\\S+ |\S+) ?\((.*)\)$', statement)
        if not match or statement.split(' ', 1)[0] in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        name = spell(match.group(2).strip())
        pins = {pin: spell(net.strip()) for pin, net in
                re.findall(r'\.(\w+)\(\s*((?:\\\S+ )|[^()]*?)\s*\)', match.group(3)) if net.strip()}
        cells[name] = (match.group(1), pins)
    return cells


def spell(name):
    if name.startswith('\\'):
        return name[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return name


def read_def(path):
    """Component places and each net's routing, with the layers it uses."""
    components = {}
    routing = {}
    section = None
    statement = []
    for line in open(path):
        if re.match(r'(COMPONENTS|NETS) \d+ ;', line):
            section = line.split()[0]
            continue
        if line.startswith('END '):
            section = None
            continue
        if section is None:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(';'):
            continue
        text = ' '.join(statement)
        statement = []
        name = text.split()[1]
        if section == 'COMPONENTS':
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
            components[name] = (text.split()[2], match.groups() if match else None)
        else:
            wires = text.split('+ ROUTED', 1)[1] if '+ ROUTED' in text else ''
            wires = re.split(r' \+ (?:USE|SOURCE|WEIGHT)', wires)[0]
            routing[name] = wires
    return components, routing


def layers(wiring):
    found = set(re.findall(r'(?:^|NEW )\s*(M\d)\b', wiring))
    found |= {f'V{a}' for a, _ in re.findall(r'\bVIA(\d)(\d)', wiring)}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old-netlist', required=True)
    parser.add_argument('--new-netlist', required=True)
    parser.add_argument('--old-def', required=True)
    parser.add_argument('--new-def', required=True)
    parser.add_argument('--cones', required=True, help="the patch's report from cones.py")
    parser.add_argument('--placement', required=True, help="the patch's placement report")
    parser.add_argument('--reroute', required=True, help='nets that the patch routes')
    parser.add_argument('--spliced-def', help='the layout before the router made way for the new wires')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    listed_added, listed_removed, reconnects = set(), set(), set()
    for line in open(args.cones):
        words = line.split()
        if words[0] == 'add':
            listed_added.add(words[1])
        elif words[0] == 'remove':
            listed_removed.add(words[1])
        elif words[0] == 'reconnect':
            reconnects.add((words[1], words[2]))
    fill_removed, fill_added = set(), set()
    for line in open(args.placement):
        words = line.split()
        if words[0] in ('hold_added', 'slew_added'):
            listed_added.add(words[1])
        elif words[0] == 'fill_removed':
            fill_removed.add(words[1])
        elif words[0] == 'fill_added':
            fill_added.add(words[1])
    reroute = {line.strip() for line in open(args.reroute) if line.strip()}

    faults = []
    report = []
    old_cells = read_netlist(args.old_netlist)
    new_cells = read_netlist(args.new_netlist)
    added = set(new_cells) - set(old_cells)
    removed = set(old_cells) - set(new_cells)
    for name in sorted(added - listed_added):
        faults.append(f'cell {name} added outside the patch')
    for name in sorted(listed_added - added):
        faults.append(f'cell {name} of the patch is missing')
    for name in sorted(removed - listed_removed):
        faults.append(f'cell {name} removed outside the patch')
    for name in sorted(listed_removed - removed):
        faults.append(f'cell {name} should have been removed')
    rewired = []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_master, old_pins = old_cells[name]
        new_master, new_pins = new_cells[name]
        if old_master != new_master:
            faults.append(f'cell {name} changed from {old_master} to {new_master}')
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) == new_pins.get(pin):
                continue
            if (name, pin) in reconnects:
                rewired.append(f'rewired {name}/{pin} {old_pins.get(pin)} -> {new_pins.get(pin)}')
            else:
                faults.append(f'pin {name}/{pin} moved from {old_pins.get(pin)} to {new_pins.get(pin)} outside the patch')

    report.append(f'cells_added {len(added)}')
    for name in sorted(added):
        report.append(f'  added {name} {new_cells[name][0]}')
    report.append(f'cells_removed {len(removed)}')
    for name in sorted(removed):
        report.append(f'  removed {name} {old_cells[name][0]}')
    report.append(f'pins_rewired {len(rewired)}')
    report.extend('  ' + line for line in rewired)

    old_components, old_routing = read_def(args.old_def)
    new_components, new_routing = read_def(args.new_def)
    moved = []
    for name in sorted(set(old_components) & set(new_components)):
        if old_components[name] != new_components[name]:
            moved.append(name)
            faults.append(f'component {name} moved or changed: {old_components[name]} -> {new_components[name]}')
    gone = set(old_components) - set(new_components)
    for name in sorted(gone - listed_removed - fill_removed):
        faults.append(f'component {name} removed outside the patch')
    new_components_added = set(new_components) - set(old_components)
    for name in sorted(new_components_added - listed_added - fill_added):
        faults.append(f'component {name} added outside the patch')
    report.append(f'cells_moved {len(moved)}')
    report.append(f'fill_removed {len(gone & fill_removed)}')
    report.append(f'fill_added {len(new_components_added & fill_added)}')

    made_way = set()
    if args.spliced_def:
        _, spliced_routing = read_def(args.spliced_def)
        made_way = {name for name in new_routing if name not in reroute
                    and new_routing.get(name) != spliced_routing.get(name)}
    changed_nets = []
    touched = set()
    for name in sorted(set(old_routing) | set(new_routing)):
        before, after = old_routing.get(name), new_routing.get(name)
        if before == after:
            continue
        if name not in reroute and name not in made_way and name in new_routing:
            faults.append(f'net {name} rerouted outside the patch')
            continue
        changed_nets.append(name)
        touched |= layers(before or '') | layers(after or '')
    order = [f'{kind}{index}' for index in range(1, 10) for kind in ('M', 'V')]
    report.append(f'nets_rerouted {len(changed_nets)}')
    report.append(f'nets_made_way {len(made_way)}')
    report.extend(f'  made_way {name}' for name in sorted(made_way))
    report.append('layers_changed ' + ' '.join(layer for layer in order if layer in touched))
    report.append('layers_unchanged ' + ' '.join(layer for layer in order[:-1] if layer not in touched))
    for fault in faults:
        report.append(f'FAULT {fault}')
    report.append(f'compare {"FAIL" if faults else "PASS"}')
    open(args.out, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
