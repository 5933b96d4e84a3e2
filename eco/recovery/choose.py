#!/usr/bin/env python3
"""Choose the hold cells that the recovery ECO removes.

Every hold cell of the layout is a candidate. The ECO's own timing
(eco/recovery/timing.tcl) gives, in each mode at FF, the least hold slack of
the paths through each candidate and its cost: what a path loses with it,
from the pin that drives its input to its loads, wires included. A removed
cell is then timed as a cell of no delay, with its wires and output slew as
extracted, and the candidates are timed again; its cost still counts its
wires, which the routed result replaces by a shorter one.

A round takes candidates in groups: the hold cells whose logic ends at the
same registers, macro pins and ports. Groups whose ends overlap share paths,
so a round takes at most one of them; the next round times what is left with
the earlier removals in place. Within a group, the cells are taken smallest
cost first while the sum of their costs stays within the group's least
slack less the margin and a guard, in every mode, as if all of them lay on
the group's worst path. The first version counted the cell's delay alone,
and the routed result lost up to 44 ps more than that at one endpoint,
where a removed cell's wires had made a detour. Rounds end when one takes nothing.

Hold cells on paths from the ring inputs stay (--keep-from): flat timing
refers those inputs to the mean arrival of every rclk register of the
hierarchy and reads them 40 to 57 ps tighter than the top's own timing
(rec-top-2), so the top's timing cannot judge a removal there.

The guard stands for what the cost leaves out: the driver before a removed
cell then drives its loads over one new wire, and rerouted nets couple to
their new neighbours.
"""

import argparse
import collections
import concurrent.futures
import fnmatch
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import cell_classes  # noqa: E402


def read_cells(path):
    """{name: (hold slack, cost, setup slack)} from a session's .cells report.

    The cost is what the path loses with the cell: its span, from the pin
    that drives its input to its loads, wires included; the cell's own
    delay where no span was timed.
    """
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"choose: unreadable line in {path}: {line.strip()}")
        name, hold, rise, fall, setup, span = words

        def number(text):
            if text in ("INF", "NA"):
                return None
            return float(text)

        delays = [value for value in (number(rise), number(fall)) if value is not None]
        cost = number(span)
        if cost is None and delays:
            cost = max(delays)
        found[name] = (number(hold), cost, number(setup))
    return found


def hold_cells(netlist, lefs, keep_from=()):
    """The hold cells of a netlist that may be removed, with the registers,
    macro pins and ports that each one's logic ends at. A cell whose logic
    starts at a port that matches one of keep_from (fnmatch patterns) is
    kept: it is no candidate.

    Returns (instances, {name: frozenset of ends}).
    """
    outputs_of = cell_classes.lef_outputs(lefs)
    inputs, outputs, instances = cell_classes.parse_netlist(netlist)
    if not instances:
        sys.exit(f"choose: no instance read from {netlist}")
    loads = collections.defaultdict(list)
    for port in outputs:
        loads[port].append(f"port:{port}")
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs_of.get(master, ()):
                loads[net].append(f"{name}/{pin}")

    def output_nets(instance):
        master, pins = instances[instance]
        return [net for pin, net in pins.items() if pin in outputs_of.get(master, ())]

    def is_state(instance):
        return cell_classes.SEQUENTIAL.match(instances[instance][0]) is not None

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs_of.get(master, ()):
                drivers[net] = name
    inputs_set = set(inputs)

    def starts(instance):
        found, seen, todo = set(), {instance}, [instance]
        while todo:
            master, pins = instances[todo.pop()]
            for pin, net in pins.items():
                if pin in outputs_of.get(master, ()):
                    continue
                if net in inputs_set:
                    found.add(f"port:{net}")
                owner = drivers.get(net)
                if owner is None or is_state(owner):
                    continue
                if owner not in seen:
                    seen.add(owner)
                    todo.append(owner)
        return found

    def kept(instance):
        return any(fnmatch.fnmatchcase(start[len("port:"):], pattern)
                   for start in starts(instance) for pattern in keep_from)

    def ends(instance):
        found, seen, todo = set(), {instance}, [instance]
        while todo:
            for net in output_nets(todo.pop()):
                for load in loads.get(net, []):
                    owner = load.split("/")[0]
                    if load.startswith("port:") or owner not in instances or is_state(owner):
                        found.add(load)
                    elif owner not in seen:
                        seen.add(owner)
                        todo.append(owner)
        return frozenset(found)

    # A cell between two ports would join them in one net: it stays
    candidates = sorted(name for name, (master, pins) in instances.items()
                        if name.startswith("hold") and cell_classes.BUFFER.match(master)
                        and set(pins) >= {"A", "Y"} and not (pins["A"] in inputs and pins["Y"] in outputs)
                        and not kept(name))
    if not candidates:
        sys.exit(f"choose: no hold cell in {netlist}")
    return instances, {name: ends(name) for name in candidates}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the rounds")
    parser.add_argument("--modes", nargs="+", required=True, help="MODE=SDC for each mode, timed at FF")
    parser.add_argument("--timer", required=True, help="OpenSTA-based executable (openroad)")
    parser.add_argument("--script", required=True, help="eco/recovery/timing.tcl")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--margin", type=float, required=True, help="hold slack kept at FF, ps")
    parser.add_argument("--guard", type=float, required=True, help="ps kept on top of the margin")
    parser.add_argument("--max-rounds", type=int, default=20)
    parser.add_argument("--keep-from", nargs="*", default=[],
                        help="ports (patterns) whose paths keep every hold cell")
    parser.add_argument("--ring-lead", nargs="*", default=[],
                        help="MODE=PS: the ring inputs' minimum delay this much lower in that mode (timing.tcl)")
    parser.add_argument("--out", required=True, help="the removed cells, a name a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for name in ("REC_LIBS", "REC_LEFS", "REC_DEF", "REC_SPEF"):
        if not os.environ.get(name):
            sys.exit(f"choose: {name} is not set")

    instances, ends_of = hold_cells(args.netlist, args.lef, args.keep_from)
    candidates = sorted(ends_of)
    modes = dict(item.split("=", 1) for item in args.modes)
    leads = dict(item.split("=", 1) for item in args.ring_lead)
    if set(leads) - set(modes):
        sys.exit(f"choose: a ring lead for a mode that is not timed: {sorted(set(leads) - set(modes))}")

    os.makedirs(args.work, exist_ok=True)
    cells_file = os.path.join(args.work, "candidates.txt")
    with open(cells_file, "w") as handle:
        handle.write("\n".join(candidates) + "\n")

    def session(round_index, mode, removed_file):
        tag = f"round{round_index}_{mode}"
        env = dict(os.environ, REC_SDC=os.path.abspath(modes[mode]), REC_REMOVED=removed_file,
                   REC_CELLS=cells_file, REC_OUT=os.path.abspath(args.work), REC_TAG=tag,
                   REC_RING_LEAD_PS=leads.get(mode, ""))
        log = os.path.join(args.work, f"{tag}.log")
        with open(log, "w") as handle:
            status = subprocess.call([args.timer, "-no_init", "-no_splash", "-threads", str(args.threads),
                                      "-exit", args.script], env=env, stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or "RECOVERY ERROR" in open(log).read():
            sys.exit(f"choose: the timing session {tag} failed, see {log}")
        return read_cells(os.path.join(args.work, f"{tag}.cells"))

    removed = []
    history = []
    for round_index in range(args.max_rounds + 1):
        removed_file = os.path.join(args.work, f"round{round_index}_removed.txt")
        with open(removed_file, "w") as handle:
            handle.write("".join(f"{name}\n" for name in removed))
        with concurrent.futures.ThreadPoolExecutor(len(modes)) as pool:
            futures = {mode: pool.submit(session, round_index, mode, removed_file) for mode in modes}
            timing = {mode: future.result() for mode, future in futures.items()}
        gone = set(removed)
        left = [name for name in candidates if name not in gone]
        worst = {mode: min((timing[mode][name][0] for name in candidates
                            if timing[mode][name][0] is not None), default=None) for mode in modes}
        if round_index == args.max_rounds:
            history.append((round_index, 0, worst))
            break

        groups = collections.defaultdict(list)
        for name in left:
            groups[ends_of[name]].append(name)
        used = set()
        taken = []
        # Groups with the most room first
        def room(members):
            values = []
            for mode in modes:
                for name in members:
                    slack = timing[mode][name][0]
                    if slack is not None:
                        values.append(slack)
            return min(values) if values else float("inf")

        for key, members in sorted(groups.items(), key=lambda item: (-room(item[1]), sorted(item[1])[0])):
            if not key or key & used:
                continue
            budget = {}
            usable = True
            for mode in modes:
                slacks = [timing[mode][name][0] for name in members if timing[mode][name][0] is not None]
                # A cell that no path of this mode passes spends nothing here
                budget[mode] = (min(slacks) if slacks else float("inf")) - args.margin - args.guard
                if budget[mode] <= 0:
                    usable = False
            if not usable:
                continue

            def cost(name):
                return max((timing[mode][name][1] or 0.0) for mode in modes)

            chosen = []
            spent = {mode: 0.0 for mode in modes}
            for name in sorted(members, key=lambda item: (cost(item), item)):
                if any(timing[mode][name][1] is None and timing[mode][name][0] is not None for mode in modes):
                    continue
                fits = all(spent[mode] + (timing[mode][name][1] or 0.0) <= budget[mode] for mode in modes)
                if fits:
                    for mode in modes:
                        spent[mode] += timing[mode][name][1] or 0.0
                    chosen.append(name)
            if chosen:
                used |= key
                taken.extend(chosen)
        history.append((round_index, len(taken), worst))
        print(f"choose: round {round_index}: {len(taken)} taken, {len(removed) + len(taken)} in all; "
              + ", ".join(f"least hold through a hold cell {mode} {worst[mode]}" for mode in modes), flush=True)
        if not taken:
            break
        removed.extend(sorted(taken))

    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in removed))
    with open(args.report, "w") as handle:
        handle.write(f"candidates {len(candidates)}\n")
        handle.write(f"removed {len(removed)}\n")
        handle.write(f"margin_ps {args.margin}\nguard_ps {args.guard}\n")
        for round_index, count, worst in history:
            handle.write(f"round {round_index} taken {count} " +
                         " ".join(f"least_{mode} {worst[mode]}" for mode in modes) + "\n")
        masters = collections.Counter(instances[name][0] for name in removed)
        for master, count in sorted(masters.items()):
            handle.write(f"removed_master {master} {count}\n")
    print(f"choose: {len(removed)} of {len(candidates)} hold cells to remove")


if __name__ == "__main__":
    main()
