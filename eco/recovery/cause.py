#!/usr/bin/env python3
"""The cause of the top's hold padding, in figures (make recovery-cause).

On the pre-repair top (the routed top before the repair after detailed
routing), for the endpoints that the router's timing reads below the
margin at FF:
  - how sign-off's timing of the same layout reads them against the
    router's (sign-off minus router, ps);
  - for each replay of the repair: the buffers and resizes it reported,
    what it added to those endpoints in its own timing right after it,
    against what they needed to reach the margin, and their slack then.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import restore  # noqa: E402


def quantiles(values):
    values = sorted(values)

    def at(share):
        return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]
    return f"min {values[0]:.2f} p10 {at(0.1):.2f} p50 {at(0.5):.2f} p90 {at(0.9):.2f} max {values[-1]:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for mode in ("func", "shift"):
        router = restore.read_ends(os.path.join(args.work, "pre", f"router_{mode}_FF.ends"))
        signoff = restore.read_ends(os.path.join(args.work, "signoff", f"{mode}_FF.ends"))
        short = sorted(end for end in router if router[end] < args.margin)
        if not short:
            sys.exit(f"cause: {mode}: no endpoint below the margin in the router's timing")
        missing = [end for end in short if end not in signoff]
        if missing:
            sys.exit(f"cause: {mode}: sign-off's timing lacks {missing[:3]}")
        lines.append(f"{mode} router_below_margin {len(short)} least {min(router[end] for end in short):.2f}")
        lines.append(f"{mode} signoff_minus_router {quantiles([signoff[end] - router[end] for end in short])}")
        lines.append(f"{mode} needed {quantiles([args.margin - router[end] for end in short])}")
        for variant in args.variants:
            folder = os.path.join(args.work, f"replay_{variant}")
            working = restore.read_ends(os.path.join(folder, f"working_{mode}_FF.ends"))
            lost = [end for end in short if end not in working]
            if lost:
                sys.exit(f"cause: {variant} {mode}: the replay's timing lacks {lost[:3]}")
            lines.append(f"{mode} {variant} added {quantiles([working[end] - router[end] for end in short])}")
            lines.append(f"{mode} {variant} after {quantiles([working[end] for end in short])}")
            lines.append(f"{mode} {variant} least_of_all {min(working.values()):.2f}")
    for variant in args.variants:
        text = open(os.path.join(args.work, f"replay_{variant}", "repair.txt")).read()
        found = {key: re.search(pattern, text) for key, pattern in
                 (("endpoints", r"Found (\d+) endpoints"), ("buffers", r"Inserted (\d+) hold buffers"),
                  ("resized", r"Resized (\d+) instances"))}
        if not found["endpoints"] or not found["buffers"]:
            sys.exit(f"cause: no repair figures in the replay {variant}")
        lines.append(f"{variant} repair " + " ".join(f"{key} {match.group(1) if match else 0}"
                                                    for key, match in found.items()))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
