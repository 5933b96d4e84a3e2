#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Registers whose reset value changed carry another suffix in the new netlist
($_SDFFE_PP0P_ against $_SDFFE_PP1P_). Their fan-in cones, up to registers
and ports, are copied from the new netlist; each leaf is tied to the routed
net that carries the same register output or port through buffers, the old
cone's own first, and the old cones' gates that drive nothing any more are
removed. The edits are written as a Tcl script for the layout tool, with a
report of every cell and net that changes.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram|dfe_lane)')
BUFFER = re.compile(r'^(BUFx|HB[0-9]x)')
SUFFIX = re.compile(r'^(.*?)(\$_[A-Z0-9_]+_)$')


def read_lef_pins(paths):
    """Pin directions of every macro."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for statement in body.split(';'):
            statement = ' '.join(statement.split())
            if not statement:
                continue
            head = statement.split(' ', 1)[0]
            if head in ('input', 'output', 'inout'):
                for name in self._names(statement[len(head):]):
                    self.ports[name] = head
                continue
            if head in ('wire', 'assign'):
                if head == 'assign':
                    raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
                continue
            match = re.match(r'(\S+) (\\\S+ |\S+) ?\((.*)\)$', statement)
            if not match:
                raise SystemExit(f'{path}: unparsed statement: {statement[:120]}')
            master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            if master not in directions:
                raise SystemExit(f'{path}: no LEF pins for {master}')
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*((?:\\\S+ )|[^()]*?)\s*\)', connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith('{') or "'" in net:
                    raise SystemExit(f'{path}: {name}.{pin}: constant or concatenation {net}')
                pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f'{path}: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == 'input':
                self.drivers[name] = (None, name)

    @staticmethod
    def _names(declaration):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', declaration)
        words = [word.strip() for word in (match.group(3) if match else declaration).split(',') if word.strip()]
        if not match:
            return words
        high, low = int(match.group(1)), int(match.group(2))
        return [f'{word}[{bit}]' for word in words for bit in range(min(high, low), max(high, low) + 1)]

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def base_name(name):
    name = name.lstrip('\\').strip()
    match = SUFFIX.match(name)
    return (match.group(1), match.group(2)) if match else (name, '')


def read_def_places(path):
    places = {}
    in_components = False
    with open(path) as def_file:
        statement = ''
        for line in def_file:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not in_components:
                continue
            statement += line
            if ';' not in line:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             statement, re.S)
            if match:
                name = match.group(1)
                places[name] = (int(match.group(3)), int(match.group(4)))
            statement = ''
    return places


def def_name(name):
    """The DEF's spelling of a Verilog name: an escaped name loses its
    backslash and has its brackets escaped; a bus bit keeps its brackets."""
    if name.startswith('\\'):
        return name[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='the patched RTL synthesized')
    parser.add_argument('--old', required=True, help='the routed netlist')
    parser.add_argument('--old-def', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--prefix', default='step_eco')
    parser.add_argument('--port-buffer', default='BUFx2_ASAP7_75t_R')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)
    places = read_def_places(args.old_def)

    # Registers by name without the reset suffix
    new_registers = {}
    for name in new.cells:
        if new.is_sequential(name):
            base, suffix = base_name(name)
            new_registers[base] = (name, suffix)
    old_registers = {}
    for name in old.cells:
        if old.is_sequential(name):
            base, suffix = base_name(name)
            old_registers[base] = (name, suffix)
    missing = sorted(set(new_registers) - set(old_registers))
    if missing:
        raise SystemExit(f'registers of the new netlist missing in the routed one: {missing[:10]}')
    changed = sorted(base for base, (name, suffix) in new_registers.items()
                     if suffix != old_registers[base][1])
    if not changed:
        raise SystemExit('no register changed its reset value')

    def driver_place(net):
        cell, pin = old.drivers.get(net, (None, None))
        if cell is None:
            return None
        return places.get(def_name(cell))

    def buffered(net):
        """The net and every net that buffers alone drive from it."""
        found = [net]
        queue = [net]
        while queue:
            current = queue.pop()
            for cell, pin in old.loads.get(current, []):
                master, pins = old.cells[cell]
                if BUFFER.match(master):
                    out = [n for p, n in pins.items() if directions[master][p] == 'OUTPUT'][0]
                    found.append(out)
                    queue.append(out)
        return found

    def routed_net(new_net, target):
        """For a register output or a port of the new netlist, the routed net
        that carries it, through buffers only; None for any other net."""
        cell, pin = new.drivers[new_net]
        if cell is None:
            if new_net not in old.ports:
                raise SystemExit(f'port {new_net} missing in the routed netlist')
            root = new_net
        elif new.is_sequential(cell):
            base, _ = base_name(cell)
            old_pins = old.cells[old_registers[base][0]][1]
            if pin not in old_pins:
                raise SystemExit(f'{old_registers[base][0]} has no pin {pin}')
            root = old_pins[pin]
        else:
            return None
        candidates = [net for net in buffered(root) if net not in clock_nets]
        # A port keeps its one input buffer as its only load, so that the
        # tile's view gives the pin the capacitance it had
        if cell is None and len(candidates) > 1:
            candidates.remove(root)
        elif cell is None:
            # A port whose only load is not a buffer gets a buffer of the
            # patch's own beside that load
            return 'port:' + root
        # The old cone's own net comes first, nearest the register, so that
        # the hold buffers on its inputs stay in the path
        own = [net for net in candidates if net in old_cones.get(target, {})]
        if own:
            return min(own, key=lambda net: (old_cones[target][net], net))
        target_place = places[def_name(target)]

        def distance(net):
            place = driver_place(net)
            if place is None:
                return math.inf
            return abs(place[0] - target_place[0]) + abs(place[1] - target_place[1])
        return min(candidates, key=lambda net: (distance(net), len(old.loads.get(net, [])), net))

    # Old cones: nets by their depth from each changed register's D pin
    old_cones = {}
    for base in changed:
        old_register = old_registers[base][0]
        depth = {old.cells[old_register][1]['D']: 0}
        frontier = [old.cells[old_register][1]['D']]
        while frontier:
            following = []
            for net in frontier:
                cell, _ = old.drivers.get(net, (None, None))
                if cell is None or old.is_sequential(cell):
                    continue
                master, pins = old.cells[cell]
                for pin_name, pin_net in pins.items():
                    if directions[master][pin_name] != 'OUTPUT' and pin_net not in depth:
                        depth[pin_net] = depth[net] + 1
                        following.append(pin_net)
            frontier = following
        old_cones[old_register] = depth

    clock_nets = set()
    for name, (master, pins) in old.cells.items():
        if old.is_sequential(name):
            for pin in ('CLK', 'GCLK'):
                if pin in pins:
                    clock_nets.add(pins[pin])

    # New cones, up to registers and ports
    new_cells = {}
    new_nets = {}
    leaves = {}
    reconnect = []
    cone_of = defaultdict(set)
    for base in changed:
        new_register = new_registers[base][0]
        old_register = old_registers[base][0]
        d_net = new.cells[new_register][1]['D']
        stack = [d_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in new.drivers:
                raise SystemExit(f'undriven net {net} in the new cone of {base}')
            cell, pin = new.drivers[net]
            match = routed_net(net, old_register)
            if match is not None and net != d_net:
                leaves[(net, old_register)] = match
                continue
            if cell is None or new.is_sequential(cell):
                raise SystemExit(f'leaf {net} of {base} has no routed twin')
            cone_of[cell].add(old_register)
            master, pins = new.cells[cell]
            for pin_name, pin_net in pins.items():
                if directions[master][pin_name] != 'OUTPUT':
                    stack.append(pin_net)
        reconnect.append((old_register, d_net))

    # A gate shared by several cones stands once, beside its first register
    for cell in sorted(cone_of):
        new_cells[cell] = sorted(cone_of[cell])[0]

    port_buffers = {}

    def resolve(match):
        if not match.startswith('port:'):
            return ('old', match)
        port = match[len('port:'):]
        if port not in port_buffers:
            port_buffers[port] = (f'{args.prefix}_port_{len(port_buffers)}',
                                  f'{args.prefix}_net_port_{len(port_buffers)}')
        return ('new', port_buffers[port][1])

    def net_for(net, register):
        if (net, register) in leaves:
            return resolve(leaves[(net, register)])
        cell, _ = new.drivers[net]
        if cell in new_cells:
            new_nets.setdefault(net, f'{args.prefix}_net_{len(new_nets)}')
            return ('new', new_nets[net])
        match = routed_net(net, register)
        if match is None:
            raise SystemExit(f'{net} has neither a new driver nor a routed twin')
        return resolve(match)

    names = {}
    for index, cell in enumerate(sorted(new_cells)):
        names[cell] = f'{args.prefix}_{index}'

    # Edits for the layout tool
    lines = ['# Generated by eco/step/cones.py: the functional patch of the STEP registers', '']
    added_loads = defaultdict(list)
    for cell in sorted(new_cells, key=lambda c: names[c]):
        master, _ = new.cells[cell]
        register = new_cells[cell]
        lines.append(f'step_add_cell {names[cell]} {master} {{{def_name(register)}}}')
    net_lines_at = len(lines)
    for cell in sorted(new_cells, key=lambda c: names[c]):
        master, pins = new.cells[cell]
        register = new_cells[cell]
        for pin_name, pin_net in sorted(pins.items()):
            kind, net = net_for(pin_net, register)
            lines.append(f'step_connect {names[cell]} {pin_name} {{{def_name(net)}}}')
            if kind == 'old':
                added_loads[net].append(f'{names[cell]}/{pin_name}')
    # The hold buffers that alone drive a register's D pin stay: the new
    # cone feeds the first of them
    hold_chains = {}
    losing = []
    reconnected = []
    for old_register, d_net in reconnect:
        sink, sink_pin, net_before = old_register, 'D', old.cells[old_register][1]['D']
        chain = []
        while True:
            cell, _ = old.drivers.get(net_before, (None, None))
            if cell is None or not BUFFER.match(old.cells[cell][0]) or len(old.loads.get(net_before, [])) != 1:
                break
            chain.append(cell)
            sink, sink_pin = cell, 'A'
            net_before = old.cells[cell][1]['A']
        hold_chains[old_register] = chain
        losing.append(net_before)
        kind, net = net_for(d_net, old_register)
        lines.append(f'step_reconnect {{{def_name(sink)}}} {sink_pin} {{{def_name(net)}}}')
        reconnected.append(f'reconnect {def_name(sink)} {sink_pin} {def_name(net)}')
        if kind == 'old':
            added_loads[net].append(f'{def_name(sink)}/{sink_pin}')
    port_lines = []
    for port, (buffer, net) in sorted(port_buffers.items()):
        beside = old.loads[port][0][0]
        port_lines += [f'step_add_cell {buffer} {args.port_buffer} {{{def_name(beside)}}}',
                       f'step_add_net {net}',
                       f'step_connect {buffer} A {{{def_name(port)}}}',
                       f'step_connect {buffer} Y {{{net}}}']
        added_loads[port].append(f'{buffer}/A')
    lines[net_lines_at:net_lines_at] = [f'step_add_net {net}' for net in sorted(new_nets.values())] + port_lines
    # Old cones: gates left without a load once the registers' D pins move
    removed_cells = set()
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net, loads in added_loads.items():
        load_count[net] = load_count.get(net, 0) + len(loads)
    touched_nets = set()
    queue = []
    for net in losing:
        load_count[net] -= 1
        touched_nets.add(net)
        queue.append(net)
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in old.ports:
            continue
        cell, pin = old.drivers.get(net, (None, None))
        if cell is None or old.is_sequential(cell) or cell in removed_cells:
            continue
        master, pins = old.cells[cell]
        outputs = [n for p, n in pins.items() if directions[master][p] == 'OUTPUT']
        if any(load_count.get(n, 0) > 0 or n in old.ports for n in outputs):
            continue
        removed_cells.add(cell)
        for pin_name, pin_net in pins.items():
            if directions[master][pin_name] != 'OUTPUT':
                load_count[pin_net] -= 1
                touched_nets.add(pin_net)
                queue.append(pin_net)

    for cell in sorted(removed_cells):
        lines.append(f'step_remove_cell {{{def_name(cell)}}}')

    # Nets whose pins change: new nets, leaves that gain loads, and old nets
    # that lose some and still drive others
    removed_nets = sorted(net for net in touched_nets if load_count.get(net, 0) <= 0
                          and old.drivers.get(net, (None,))[0] in removed_cells)
    kept_touched = sorted(net for net in touched_nets if net not in removed_nets)
    changed_nets = sorted(set(def_name(n) for n in added_loads) | set(def_name(n) for n in kept_touched))
    for net in changed_nets + sorted(new_nets.values()) + sorted(net for _, net in port_buffers.values()):
        lines.append(f'step_reroute {{{net}}}')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')

    report = []
    report.append(f'changed_registers {len(changed)}')
    for base in changed:
        report.append(f'register {def_name(old_registers[base][0])} reset {old_registers[base][1]} -> {new_registers[base][1]}')
    kept = sum(len(chain) for chain in hold_chains.values())
    report.append(f'hold_buffers_kept {kept}')
    for register, chain in sorted(hold_chains.items()):
        if chain:
            report.append(f'hold_chain {def_name(register)} ' + ' '.join(def_name(cell) for cell in chain))
    report.extend(reconnected)
    report.append(f'cells_added {len(new_cells) + len(port_buffers)}')
    for cell in sorted(new_cells, key=lambda c: names[c]):
        report.append(f'add {names[cell]} {new.cells[cell][0]} beside {def_name(new_cells[cell])} (synthesis {cell})')
    for port, (buffer, net) in sorted(port_buffers.items()):
        report.append(f'add {buffer} {args.port_buffer} beside {def_name(old.loads[port][0][0])} (buffer of port {port})')
    report.append(f'cells_removed {len(removed_cells)}')
    for cell in sorted(removed_cells):
        report.append(f'remove {def_name(cell)} {old.cells[cell][0]}')
    report.append(f'nets_added {len(new_nets)}')
    report.append(f'nets_removed {len(removed_nets)}')
    for net in removed_nets:
        report.append(f'net_removed {def_name(net)}')
    report.append(f'nets_changed {len(changed_nets)}')
    for net in changed_nets:
        report.append(f'net_changed {net}')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith(('add ', 'remove ', 'net_'))))


if __name__ == '__main__':
    sys.exit(main())
