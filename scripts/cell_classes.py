#!/usr/bin/env python3
"""Cells of a routed netlist by class, and hold buffers by endpoint group."""

import argparse
import collections
import re
import sys

# Groups of hold buffers, by the register pin, macro pin or port that the
# logic after the buffer ends at, and for the first group by where it starts;
# the first match wins
TOP_GROUPS = [
    ("scan enable", lambda starts, end: end.endswith("/SE") or any(start == "port:scan_en" for start in starts)),
    ("front-end inputs", lambda starts, end: "u_feeder." in end and any(start.startswith("port:fe_") for start in starts)),
    ("feeder to tile", lambda starts, end: re.match(r"u_lane\d+/smp_(data|valid)", end) is not None),
    ("tile to output stage", lambda starts, end: end.startswith("u_output.")),
    ("output stage to ports", lambda starts, end: end.startswith("port:fec")),
    ("resets", lambda starts, end: "_reset." in end or re.match(r"u_lane\d+/[dr]rst", end) is not None),
    ("ring", lambda starts, end: end.startswith(("port:ring", "u_root.", "u_ring_return."))
     or re.match(r"u_lane\d+/ring", end) is not None),
    ("capture buffer", lambda starts, end: end.startswith("u_capture.")),
]

LANE_GROUPS = [
    ("scan enable", lambda starts, end: end.endswith("/SE") or any(start == "port:scan_en" for start in starts)),
    ("sample inputs", lambda starts, end: any(start.startswith(("port:samples", "port:sample_valid")) for start in starts)),
    ("resets", lambda starts, end: "_reset." in end),
    ("ring", lambda starts, end: end.startswith(("port:ring", "u_node."))),
    ("decision outputs", lambda starts, end: end.startswith("port:")),
]

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram|dfe_lane)")


def lef_outputs(paths):
    """{master: set of output pin names}"""
    outputs = collections.defaultdict(set)
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def parse_netlist(path):
    """Ports by direction, and instances with their master and pin nets."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, instances = set(), set(), {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output"):
            names = statement.split(" ", 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        (inputs if head == "input" else outputs).add(f"{name.strip()}[{bit}]")
            else:
                for name in names.split(","):
                    (inputs if head == "input" else outputs).add(name.strip())
            continue
        if head in ("module", "endmodule", "wire", "assign") or head.startswith("endmodule"):
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            continue
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ ?)|[^()]*?)\)", body):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (master, pins)
    return inputs, outputs, instances


def classify(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_")):
        return "taps"
    if master.startswith("TIE") or "tie" in name.lower() and master.startswith("TIE"):
        return "ties"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("clkbuf", "clkload", "dclk_", "rclk_", "test_clock", "cts")) or "clock" in name and master.startswith("BUF"):
        return "clock"
    if name.startswith(("rebuffer", "split", "wire", "load_slew", "max_cap", "max_length", "repair")):
        return "timing repair"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("scan", "lockup")) or "scan_out_gate" in name:
        return "scan gates"
    if name.startswith("load"):
        return "slew repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["dfe_lane", "dfe_top"], required=True)
    parser.add_argument("--examples", type=int, default=2)
    parser.add_argument("--only", help="group only the hold buffers named in this file, a name a line")
    args = parser.parse_args()

    outputs_of = lef_outputs(args.lef)
    inputs, outputs, instances = parse_netlist(args.netlist)
    if not instances:
        sys.exit(f"cell_classes: no instance read from {args.netlist}")
    unknown = sorted({master for master, _ in instances.values() if master not in outputs_of})
    if unknown:
        sys.exit(f"cell_classes: no LEF for {', '.join(unknown[:5])}")

    driver, loads = {}, collections.defaultdict(list)
    for port in inputs:
        driver[port] = f"port:{port}"
    for port in outputs:
        loads[port].append(f"port:{port}")
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs_of[master]:
                driver[net] = f"{name}/{pin}"
            else:
                loads[net].append(f"{name}/{pin}")

    classes = collections.Counter()
    for name, (master, _) in instances.items():
        classes[classify(name, master)] += 1
    print(f"cells {len(instances)}")
    for key, count in classes.most_common():
        print(f"class {key}: {count}")

    def is_state(instance):
        return SEQUENTIAL.match(instances[instance][0]) is not None

    def output_net(instance):
        master, pins = instances[instance]
        return [net for pin, net in pins.items() if pin in outputs_of[master]]

    def input_net(instance):
        master, pins = instances[instance]
        return [net for pin, net in pins.items() if pin not in outputs_of[master]]

    # The registers, macros and ports at the two ends of the logic that a
    # hold buffer sits in
    def ends(instance):
        found, seen, todo = set(), {instance}, [instance]
        while todo and len(seen) < 4000:
            for net in output_net(todo.pop()):
                for load in loads.get(net, []):
                    owner = load.split("/")[0]
                    if load.startswith("port:") or owner not in instances or is_state(owner):
                        found.add(load)
                    elif owner not in seen:
                        seen.add(owner)
                        todo.append(owner)
        return found

    def starts(instance):
        found, seen, todo = set(), {instance}, [instance]
        while todo and len(seen) < 4000:
            for net in input_net(todo.pop()):
                source = driver.get(net)
                if source is None:
                    continue
                owner = source.split("/")[0]
                if source.startswith("port:") or owner not in instances or is_state(owner):
                    found.add(source)
                elif owner not in seen:
                    seen.add(owner)
                    todo.append(owner)
        return found

    def chain_loads(instance):
        found, todo, seen = set(), [instance], {instance}
        while todo:
            for net in output_net(todo.pop()):
                for load in loads.get(net, []):
                    owner = load.split("/")[0]
                    if owner in instances and BUFFER.match(instances[owner][0]) and owner not in seen:
                        seen.add(owner)
                        todo.append(owner)
                    else:
                        found.add(load)
        return found

    def is_scan(end):
        return end.endswith("/SI") or "/scan_in" in end or end.startswith("port:scan_out")

    groups = TOP_GROUPS if args.level == "dfe_top" else LANE_GROUPS
    count = collections.Counter()
    endpoints = collections.defaultdict(set)
    examples = collections.defaultdict(list)
    only = None
    if args.only:
        only = {line.strip() for line in open(args.only) if line.strip()}
        unknown = sorted(only - set(instances))
        if unknown:
            sys.exit(f"cell_classes: {len(unknown)} cells of {args.only} are not in the netlist, e.g. {unknown[:3]}")
    for name in instances:
        if not name.startswith("hold") or (only is not None and name not in only):
            continue
        origins = starts(name)
        reached = ends(name)
        functional = sorted(end for end in reached if not is_scan(end))
        if reached and not functional:
            group, targets = "scan", sorted(reached)
        else:
            targets = functional
            group = next((label for label, test in groups for target in targets or ["none"] if test(origins, target)),
                         "internal")
        count[group] += 1
        endpoints[group].update(targets)
        if len(examples[group]) < args.examples:
            examples[group].append(f"{' '.join(sorted(origins)[:3])} -> {' '.join(targets[:2])}")
    print(f"hold buffers {sum(count.values())}")
    for group, number in count.most_common():
        print(f"hold group {group}: {number} buffers, {len(endpoints[group])} endpoints")
        for example in examples[group]:
            print(f"  e.g. {example}")


if __name__ == "__main__":
    main()
