#!/usr/bin/env python3
"""How closely the recovery ECO's own timing reads hold at FF against
sign-off's, on the endpoints that the repair after detailed routing padded.

The padded endpoints are the registers, macro pins and ports that the logic
after each cell added by that repair ends at (the cells of the routed
database that the globally routed one lacks), found in the netlist of the
layout that both timings read. For each mode, the table gives the
percentiles of |ECO - sign-off| of the hold slack over the padded endpoints
timed in that mode, in ps, and fails when any exceeds the bound.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import choose  # noqa: E402
import restore  # noqa: E402


def signoff_hold(path):
    """{endpoint: least hold slack in ps} from sign-off's sta.tsv."""
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) >= 6 and words[0] == "slack" and words[1] == "min" and words[2] in ("hold", "output hold"):
            value = float(words[4]) * 1000.0
            found[words[5]] = min(found.get(words[5], value), value)
    if not found:
        sys.exit(f"agree: no hold slack read from {path}")
    return found


def percentile(values, share):
    index = min(len(values) - 1, int(round(share * (len(values) - 1))))
    return values[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grt", required=True, help="instances of the globally routed database")
    parser.add_argument("--route", required=True, help="instances of the routed database")
    parser.add_argument("--eco", nargs="+", required=True, help="MODE=ENDS of the ECO's timing at FF")
    parser.add_argument("--signoff", nargs="+", required=True, help="MODE=sta.tsv of sign-off at FF")
    parser.add_argument("--bound", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def names(path):
        found = {line.split()[0] for line in open(path) if line.strip()}
        if not found:
            sys.exit(f"agree: no instance in {path}")
        return found

    added = sorted(names(args.route) - names(args.grt))
    instances, ends_of = choose.hold_cells(args.netlist, args.lef)
    padded = set()
    lost = []
    for name in added:
        if name not in ends_of:
            lost.append(name)
            continue
        for end in ends_of[name]:
            padded.add(end[len("port:"):] if end.startswith("port:") else end)
    eco = dict(item.split("=", 1) for item in args.eco)
    signoff = dict(item.split("=", 1) for item in args.signoff)
    lines = [f"cells_added_after_detailed_routing {len(added)}",
             f"of_them_not_hold_cells_here {len(lost)} {' '.join(lost[:5])}",
             f"padded_endpoints {len(padded)}",
             "mode timed_padded eco_only signoff_only p50 p90 p99 max worst_endpoint"]
    failed = False
    for mode in sorted(eco):
        ours = restore.read_ends(eco[mode])
        theirs = signoff_hold(signoff[mode])
        both = sorted(end for end in padded if end in ours and end in theirs)
        only_ours = sum(1 for end in padded if end in ours and end not in theirs)
        only_theirs = sum(1 for end in padded if end not in ours and end in theirs)
        if not both:
            sys.exit(f"agree: {mode}: no padded endpoint timed by both")
        gaps = sorted((abs(ours[end] - theirs[end]), end) for end in both)
        values = [gap for gap, _ in gaps]
        lines.append(f"{mode} {len(both)} {only_ours} {only_theirs} {percentile(values, 0.5):.3f} "
                     f"{percentile(values, 0.9):.3f} {percentile(values, 0.99):.3f} {values[-1]:.3f} {gaps[-1][1]}")
        if values[-1] > args.bound or only_ours or only_theirs:
            failed = True
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"agree: a padded endpoint differs by more than {args.bound} ps, or is timed by one side only")


if __name__ == "__main__":
    main()
