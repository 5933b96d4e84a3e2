#!/usr/bin/env python3
"""Verdict of the four-state reset check, from its simulation log."""

import argparse
import re
import sys
from pathlib import Path

# The bench checks this many dclk cycles after the reset has acted
MIN_CHECKED = 1500

OUTPUTS = {"dfe_lane": "dec_valid", "dfe_top": "fec_valid"}

LINES = {
    "checked": r"xstate checked (\d+) dclk cycles to (\d+) ps",
    "valid": r"xstate valid unknown (\d+) high (\d+)",
    "ring_valid": r"xstate ring_out_valid unknown (\d+)",
    "ring_data": r"xstate ring_out_data unknown (\d+) responses (\d+) frames (\d+)",
    "released": r"xstate resets released at (\d+) ps",
    "from": r"xstate checking from (\d+) ps",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=OUTPUTS, required=True)
    parser.add_argument("--view", required=True, help="what was simulated, for the report")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    name = f"xstate {args.level} {args.view}"

    try:
        text = Path(args.log).read_text(errors="replace")
    except OSError as error:
        print(f"{name}: no log: {error}")
        print(f"{name} FAIL")
        return 1
    found = {key: re.search(pattern, text) for key, pattern in LINES.items()}
    missing = [key for key, match in found.items() if not match]
    bench = re.search(r"xstate bench (\S+)", text)
    if missing or "xstate bench done" not in text or not bench:
        print(f"{name}: the log lacks {', '.join(missing) or 'its end'}; the run did not finish")
        print(f"{name} FAIL")
        return 1
    if bench.group(1) != args.level:
        print(f"{name}: the bench was built for {bench.group(1)}")
        print(f"{name} FAIL")
        return 1
    figures = {key: [int(value) for value in match.groups()] for key, match in found.items()}

    checked, until = figures["checked"]
    valid_unknown, valid_high = figures["valid"]
    ring_valid_unknown = figures["ring_valid"][0]
    ring_data_unknown, responses, frames = figures["ring_data"]
    output = OUTPUTS[args.level]
    print(f"{name}: both resets from an all-X start, checked from {figures['from'][0]} ps (in reset) "
          f"to {until} ps, released at {figures['released'][0]} ps, {checked} dclk cycles")
    print(f"{name}: {output} unknown in {valid_unknown} cycles, high in {valid_high}")
    print(f"{name}: ring_out_valid unknown in {ring_valid_unknown} cycles")
    print(f"{name}: ring_out_data unknown in {ring_data_unknown} cycles with ring_out_valid high, "
          f"{responses} response cycles for {frames} frames sent")
    for line in re.findall(r"^xstate unknown at .*$", text, re.M):
        print(f"{name}: {line[len('xstate '):]}")

    failures = []
    if checked < MIN_CHECKED:
        failures.append(f"only {checked} cycles checked")
    if valid_unknown:
        failures.append(f"{output} unknown after reset")
    if ring_valid_unknown:
        failures.append("ring_out_valid unknown after reset")
    if ring_data_unknown:
        failures.append("ring_out_data unknown while ring_out_valid is high")
    if responses == 0:
        failures.append("no frame came back, so ring_out_data went unchecked")
    if valid_high == 0:
        print(f"{name}: note: {output} never rose, so no block left the level")
    for failure in failures:
        print(f"failed: {failure}")
    print(f"{name} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
