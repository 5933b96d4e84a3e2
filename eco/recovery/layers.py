#!/usr/bin/env python3
"""Which routing layers an ECO changed: the signal wiring of two DEFs, net
by net, as wire segments and vias on each layer.

A net whose wiring differs counts as rerouted. For each layer, the report
gives the segments and vias that went and came, and their length in um.
A via counts under its own name (VIA23 joins M2 and M3). Special (supply)
wiring is compared whole, by layer.
"""

import argparse
import collections
import re
import sys

RECT = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wiring(path):
    """({net: Counter of (layer, item)}, Counter of special items by layer, dbu)."""
    nets = {}
    special = collections.Counter()
    dbu = None
    section = None
    current = None
    statement = []

    def finish():
        if current is None or not statement:
            return
        text = " ".join(statement)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
            words = part.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            rest = " ".join(words[1:])
            # Stop at the next attribute of the net
            rest = re.split(r"\s\+\s", rest)[0]
            # A via stands under its own name, a wire or patch under its layer
            tail = POINT.sub(" ", RECT.sub(" ", rest)).split()
            names = [word for word in tail if not re.match(r"^-?\d+$", word)
                     and word not in ("MASK", "VIRTUAL", "TAPER", "STYLE")]
            if names:
                layer = names[-1]
            key = (layer, rest.strip())
            target[current][key] += 1

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                section, target = "nets", nets
                continue
            if stripped.startswith("SPECIALNETS "):
                section, target = "special", {}
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                finish()
                if section == "special":
                    for counter in target.values():
                        special.update(counter)
                section, current, statement = None, None, []
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                finish()
                current = stripped.split()[1]
                target[current] = collections.Counter()
                statement = [stripped]
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                finish()
                current, statement = None, []
    if dbu is None:
        sys.exit(f"layers: no UNITS in {path}")
    if not nets:
        sys.exit(f"layers: no NETS read from {path}")
    return nets, special, dbu


def length(item, dbu):
    points = POINT.findall(item)
    if len(points) < 2:
        return 0.0
    total = 0.0
    last = None
    for x, y in points:
        if last is not None:
            nx = last[0] if x == "*" else int(x)
            ny = last[1] if y == "*" else int(y)
            total += abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
        else:
            last = (int(x), int(y))
    return total / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, start_special, dbu = read_wiring(args.start)
    final, final_special, _ = read_wiring(args.final)
    gone = collections.Counter()
    came = collections.Counter()
    gone_um = collections.defaultdict(float)
    came_um = collections.defaultdict(float)
    rerouted = 0
    for name in sorted(set(start) | set(final)):
        before = start.get(name, collections.Counter())
        after = final.get(name, collections.Counter())
        if before == after:
            continue
        rerouted += 1
        for (layer, item), count in (before - after).items():
            gone[layer] += count
            gone_um[layer] += count * length(item, dbu)
        for (layer, item), count in (after - before).items():
            came[layer] += count
            came_um[layer] += count * length(item, dbu)
    special_changed = sorted({layer for layer, _ in (start_special - final_special) + (final_special - start_special)})
    with open(args.out, "w") as handle:
        handle.write(f"nets_compared {len(set(start) | set(final))}\n")
        handle.write(f"nets_changed {rerouted}\n")
        handle.write("layer items_gone items_came um_gone um_came\n")
        for layer in sorted(set(gone) | set(came)):
            handle.write(f"{layer} {gone[layer]} {came[layer]} {gone_um[layer]:.1f} {came_um[layer]:.1f}\n")
        handle.write(f"signal_layers_changed {' '.join(sorted(set(gone) | set(came))) or 'none'}\n")
        handle.write(f"special_layers_changed {' '.join(special_changed) or 'none'}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
