#!/usr/bin/env python3
"""Give back the removals that the routed result refuses.

The choice (choose.py) times a removed hold cell as a cell of no delay on
its old wires. The routed result joins the two nets by a new, shorter wire,
which can be tens of ps faster at FF than that model (the cell's detour goes
with it). This step reads the ECO's own timing of the routed result in each
mode at FF and, for every endpoint below its floor, puts back every removed
cell whose logic ends there. The floor is the margin (10 ps), or an
endpoint's slack in the start layout where that was already thinner. An
endpoint that no removal feeds moves only with its neighbours' wires: it may
lose up to a tolerance (0.5 ps) below that floor, but never goes below the
least slack of its mode in the start, so the layout's least hold never
thins.

A path can also move with its neighbours: a rerouted net that now runs
beside one of its nets, or a removed one that ran beside it, changes the
coupling of that net, and the clock trunks are long enough to meet many.
On the first routed result, three scan hops already below the margin lost
0.1 to 0.4 ps so, through their clock trees, the least of them below the
least hold of the start. For every endpoint below its
floor, the step therefore also gives back every removal whose nets couple,
before or after the change, to a net of its whole hold path (data, launch
and capture clock).
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import choose  # noqa: E402

ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def read_ends(path):
    """{endpoint: hold slack} from a session's .ends report."""
    found = {}
    for line in open(path):
        match = ENDPOINT.match(line)
        if match:
            found[match.group(1)] = float(match.group(4))
    if not found:
        sys.exit(f"restore: no endpoint read from {path}")
    return found


def read_paths(path):
    """{endpoint instance or port: set of nets} from a session's .paths report."""
    found = {}
    current = None
    for line in open(path):
        if line.startswith("Endpoint: "):
            current = line.split()[1]
            found[current] = set()
        elif current is not None:
            match = re.match(r"^\s+(\S+) \(net\)\s*$", line)
            if match:
                found[current].add(match.group(1).replace("\\", ""))
    return found


def coupled(spef, nets):
    """{net of nets: the nets that have a coupling capacitance to it} in a SPEF."""
    names = {}
    found = collections.defaultdict(set)
    in_caps = False
    for line in open(spef):
        if line.startswith("*D_NET") or line.startswith("*RES") or line.startswith("*CONN") \
                or line.startswith("*END"):
            in_caps = False
            continue
        if line.startswith("*CAP"):
            in_caps = True
            continue
        words = line.split()
        if not in_caps:
            if len(words) == 2 and words[0][:1] == "*" and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            continue
        if len(words) != 4:
            continue
        first, second = (names.get(node.rsplit(":", 1)[0], node.rsplit(":", 1)[0]) for node in words[1:3])
        if first in nets:
            found[first].add(second)
        if second in nets:
            found[second].add(first)
    if not names:
        sys.exit(f"restore: no name map read from {spef}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--removed", required=True, help="the removals that were routed, a name a line")
    parser.add_argument("--before", nargs="+", required=True, help="MODE=ENDS of the start layout at FF")
    parser.add_argument("--after", nargs="+", required=True, help="MODE=ENDS of the routed result at FF")
    parser.add_argument("--paths", nargs="+", required=True,
                        help="MODE=PATHS of the routed result at FF (timing.tcl with REC_PATH_PS)")
    parser.add_argument("--spef-before", required=True, help="the start layout's extraction")
    parser.add_argument("--spef-after", required=True, help="the routed result's extraction")
    parser.add_argument("--margin", type=float, required=True, help="hold slack kept at FF, ps")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that an endpoint with no removal upstream may lose below its floor, "
                             "never below the start's least slack in its mode")
    parser.add_argument("--out", required=True, help="the removals kept, a name a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances, ends_of = choose.hold_cells(args.netlist, args.lef)
    removed = [line.strip() for line in open(args.removed) if line.strip()]
    unknown = [name for name in removed if name not in ends_of]
    if unknown:
        sys.exit(f"restore: {len(unknown)} removed cells are no hold cells of the start: {unknown[:5]}")
    before = dict(item.split("=", 1) for item in args.before)
    after = dict(item.split("=", 1) for item in args.after)
    paths = dict(item.split("=", 1) for item in args.paths)
    if set(before) != set(after) or set(paths) != set(after):
        sys.exit("restore: each mode needs its endpoints before and after, and its paths")

    # Removals by the ends that their logic reaches, as the timer names
    # them (INSTANCE/PIN, or the port's name), and by the start's nets
    # that they touched
    feeding = collections.defaultdict(set)
    by_net = collections.defaultdict(set)
    for name in removed:
        for end in ends_of[name]:
            feeding[end[len("port:"):] if end.startswith("port:") else end].add(name)
        for pin in ("A", "Y"):
            by_net[instances[name][1][pin]].add(name)

    below = []
    for mode in sorted(before):
        start = read_ends(before[mode])
        result = read_ends(after[mode])
        missing = sorted(set(start) ^ set(result))
        if missing:
            sys.exit(f"restore: {mode}: the timed endpoints differ before and after, e.g. {missing[:3]}")
        least = min(start.values())
        for end in sorted(result):
            floor = min(args.margin, start[end])
            if end not in feeding:
                floor = max(floor - args.tolerance, min(floor, least))
            if result[end] < floor:
                below.append((mode, end, start[end], result[end], floor))

    path_nets = {}
    for mode in sorted({item[0] for item in below}):
        found = read_paths(paths[mode])
        for _, end, _, _, _ in (item for item in below if item[0] == mode):
            key = end.rsplit("/", 1)[0] if "/" in end else end
            if key not in found or not found[key]:
                sys.exit(f"restore: {mode}: no path with nets to {end} in {paths[mode]}")
            path_nets[(mode, end)] = found[key]
    every_net = set().union(*path_nets.values()) if path_nets else set()
    near_before = coupled(args.spef_before, every_net) if every_net else {}
    near_after = coupled(args.spef_after, every_net) if every_net else {}

    lines = []
    back = set()
    unexplained = 0
    for mode, end, start_slack, result_slack, floor in below:
        upstream = feeding.get(end, set())
        near = set()
        for net in path_nets[(mode, end)]:
            near.update(by_net.get(net, ()))
            for other in near_before.get(net, set()) | near_after.get(net, set()):
                near.update(by_net.get(other, ()))
        near -= upstream
        if not upstream and not near:
            unexplained += 1
        back.update(upstream | near)
        lines.append(f"{mode} {end} before {start_slack:.3f} after {result_slack:.3f} floor {floor:.3f} "
                     f"upstream {len(upstream)} beside {len(near)} {' '.join(sorted(upstream))}")

    kept = [name for name in removed if name not in back]
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in kept))
    with open(args.report, "w") as handle:
        handle.write(f"removed {len(removed)}\ngiven_back {len(back)}\nkept {len(kept)}\n")
        handle.write(f"below_floor {len(lines)}\nbelow_floor_unexplained {unexplained}\n")
        handle.write("".join(line + "\n" for line in lines))
    print(f"restore: {len(lines)} endpoints below their floor, {unexplained} of them with no removal "
          f"upstream or beside; {len(back)} of {len(removed)} removals given back")


if __name__ == "__main__":
    main()
