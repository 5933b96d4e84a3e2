#!/usr/bin/env python3
"""Threshold mix of a placed or routed level, and the tile's utilization."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
RVT_FLOOR_PCT = 30.0
TILE_UTILIZATION_PCT = 56.0

# Repair, the clock tree and hold buffers add cells to the netlist whose
# area set the outline, so the tile may lie this far off its 56%
UTILIZATION_ALLOWANCE = (-2.0, 6.0)

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    dbu = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not dbu or not components:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    cells = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
    if len(cells) != int(components.group(1)):
        raise ValueError(f"{path}: read {len(cells)} of {components.group(1)} components")
    rows = [tuple(int(value) for value in match)
            for match in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    return {"dbu": int(dbu.group(1)), "masters": Counter(master for _, master in cells), "rows": rows}


def classify(masters):
    """Logic cells by flavour, fill, tap and decap cells apart, and macros."""
    logic = Counter()
    physical = Counter()
    macros = Counter()
    for master, count in masters.items():
        flavour = CELL.search(master)
        if flavour and PHYSICAL.match(master):
            physical[master.split("_")[0].rstrip("x0123456789p")] += count
        elif flavour:
            logic[FLAVOURS[flavour.group(1)]] += count
        else:
            macros[master] += count
    return logic, physical, macros


def shares(logic):
    total = sum(logic.values())
    return total, {flavour: 100.0 * logic[flavour] / total if total else 0.0 for flavour in FLAVOURS.values()}


def report(name, logic, judge_rvt, failures):
    total, share = shares(logic)
    if total == 0:
        failures.append(f"{name}: no standard cell found")
        return
    figures = ", ".join(f"{flavour} {logic[flavour]} ({share[flavour]:.1f}%)" for flavour in FLAVOURS.values())
    print(f"{name}: {total} cells, {figures}")
    print(f"{name}: SLVT {share['SLVT']:.1f}% against the limit of {SLVT_LIMIT_PCT:.0f}%")
    if share["SLVT"] > SLVT_LIMIT_PCT:
        failures.append(f"{name}: SLVT is {share['SLVT']:.1f}% of the cells, over {SLVT_LIMIT_PCT:.0f}%")
    verdict = "judged" if judge_rvt else "not judged before the leakage recovery"
    print(f"{name}: RVT {share['RVT']:.1f}% against the floor of {RVT_FLOOR_PCT:.0f}% ({verdict})")
    if judge_rvt and share["RVT"] < RVT_FLOOR_PCT:
        failures.append(f"{name}: RVT is {share['RVT']:.1f}% of the cells, under {RVT_FLOOR_PCT:.0f}%")


def utilization(layout, sizes, failures):
    if not layout["rows"]:
        failures.append("the tile's DEF has no rows")
        return
    dbu = layout["dbu"]
    x0 = min(row[0] for row in layout["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
    heights = sorted({row[1] for row in layout["rows"]})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    y0, y1 = heights[0], heights[-1] + pitch
    core = (x1 - x0) * (y1 - y0) / dbu ** 2
    area = 0.0
    missing = set()
    for master, count in layout["masters"].items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += count * sizes[master]
    if missing:
        failures.append(f"no LEF size for {', '.join(sorted(missing)[:5])}")
        return
    value = 100.0 * area / core
    low, high = (TILE_UTILIZATION_PCT + bound for bound in UTILIZATION_ALLOWANCE)
    print(f"dfe_lane: utilization {value:.1f}% ({area:.1f} um2 of cells in a core of {core:.1f} um2), "
          f"outline set at {TILE_UTILIZATION_PCT:.0f}%, accepted {low:.0f} to {high:.0f}%")
    if not low <= value <= high:
        failures.append(f"dfe_lane: utilization {value:.1f}% lies outside {low:.0f} to {high:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["dfe_lane", "dfe_top"], required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--tile-def", help="the tile's DEF, for the top's figures over the whole hierarchy")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the tile's cell area")
    parser.add_argument("--judge-rvt", action="store_true", help="hold RVT to its floor (after leakage recovery)")
    args = parser.parse_args()

    failures = []
    try:
        layout = read_def(args.layout)
        sizes = read_lef(args.lef)
        tile = read_def(args.tile_def) if args.tile_def else None
    except (OSError, ValueError) as error:
        print(f"vt-mix {args.level}: cannot read the inputs: {error}")
        print(f"vt-mix {args.level} FAIL")
        return 1
    if not sizes:
        failures.append("the LEFs give no cell size")

    print(f"vt-mix {args.level}: {args.layout}")
    logic, physical, macros = classify(layout["masters"])
    apart = ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items())) or "none"
    print(f"{args.level}: fill, tap and decap cells counted apart: {apart}")
    if macros:
        print(f"{args.level}: macros {', '.join(f'{name} {count}' for name, count in sorted(macros.items()))}")
    report(args.level, logic, args.judge_rvt, failures)

    if args.level == "dfe_lane":
        unknown = [name for name in macros]
        if unknown:
            failures.append(f"the tile holds cells of no known flavour: {', '.join(unknown[:5])}")
        utilization(layout, sizes, failures)
    else:
        tiles = macros.get("dfe_lane", 0)
        if tile is None:
            failures.append("the top's figures over the hierarchy need the tile's DEF")
        elif tiles != 8:
            failures.append(f"the top holds {tiles} tiles, not 8")
        else:
            tile_logic, _, _ = classify(tile["masters"])
            whole = Counter({flavour: logic[flavour] + tiles * tile_logic[flavour] for flavour in FLAVOURS.values()})
            report(f"dfe_top with its {tiles} tiles", whole, args.judge_rvt, failures)

    for failure in failures:
        print(f"failed: {failure}")
    print(f"vt-mix {args.level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
