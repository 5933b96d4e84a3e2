#!/usr/bin/env python3
"""Table of the amplitude step sweep (tests/step_settle_tb.sv) from its simulation logs.

Exits 1 when a log is missing, incomplete or has a line it cannot read, or when
a STEP given with --settles does not settle on every seed of every log, or one
given with --rings settles on every seed of some log.
"""
import argparse
import re
import sys

HEADER = re.compile(r"^STEP SETTLE blocks (\d+) window (\d+) band (\d+) margin (\d+) "
                    r"noise (\d+) reflection (\d+) cursor (\d+)$")
CASE = re.compile(r"^CASE step ([0-9a-f]{4}) amp_step (\d+) seed (\d+) group (\d+) reflection (-?\d+) "
                  r"at (-?[\d.]+) amplitude (-?\d+) to (-?\d+) delay (\d+) to (\d+) (settled|not_settled)$")
DONE = re.compile(r"^STEP SETTLE DONE (\d+) cases$")


def read_log(path):
    header = None
    cases = []
    done = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"step-settle: cannot read {path}: {error}")
    for line in lines:
        line = line.strip()
        if line.startswith("STEP SETTLE FAIL"):
            sys.exit(f"step-settle: {path}: {line}")
        if line.startswith("STEP SETTLE") and not line.startswith("STEP SETTLE DONE"):
            match = HEADER.match(line)
            if not match:
                sys.exit(f"step-settle: {path}: unread line: {line}")
            header = match.groups()
        elif line.startswith("CASE"):
            match = CASE.match(line)
            if not match:
                sys.exit(f"step-settle: {path}: unread line: {line}")
            cases.append(match.groups())
        elif line.startswith("STEP SETTLE DONE"):
            done = int(DONE.match(line).group(1))
    if header is None or done is None:
        sys.exit(f"step-settle: {path}: the run did not finish")
    if done != len(cases) or done == 0:
        sys.exit(f"step-settle: {path}: {len(cases)} cases read, the run reports {done}")
    return header, cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--settles", action="append", default=[], help="STEP that must settle on every seed")
    parser.add_argument("--rings", action="append", default=[], help="STEP that must fail on some seed")
    args = parser.parse_args()

    status = 0
    for path in args.logs:
        header, cases = read_log(path)
        blocks, window, band, margin, noise, reflection, cursor = header
        print(f"{path}: {len(cases)} cases, {blocks} blocks, last {window} within {band} LSB and "
              f"{margin} LSB of the reflection; noise {noise}, reflection {reflection or 'as drawn'}, "
              f"cursor {cursor or 'as drawn'}")

        table = {}
        for step, amp_step, seed, _, _, _, _, _, _, _, verdict in cases:
            table.setdefault(step, []).append((int(seed), verdict == "settled"))
        bases = sorted({step[0] + "?" + step[2:] for step in table})
        for base in bases:
            steps = sorted((s for s in table if s[0] == base[0] and s[2:] == base[2:]), key=lambda s: int(s[1], 16))
            largest = None
            print(f"  base {base}")
            for step in steps:
                runs = sorted(table[step])
                settled = [seed for seed, ok in runs if ok]
                if len(settled) == len(runs):
                    largest = step
                missed = [seed for seed, ok in runs if not ok]
                print(f"    {step}  amplitude step {int(step[1], 16):2d}  settled {len(settled)}/{len(runs)}"
                      + (f"  not on seeds {' '.join(map(str, missed))}" if missed else ""))
            print(f"    largest settling on every seed: {largest or 'none'}")

        for step in args.settles:
            runs = table.get(step.lower())
            if runs is None:
                print(f"step-settle: {path}: no cases of STEP {step}")
                status = 1
            elif not all(ok for _, ok in runs):
                print(f"step-settle: {path}: STEP {step} does not settle on every seed")
                status = 1
        for step in args.rings:
            runs = table.get(step.lower())
            if runs is None:
                print(f"step-settle: {path}: no cases of STEP {step}")
                status = 1
            elif all(ok for _, ok in runs):
                print(f"step-settle: {path}: STEP {step} settles on every seed")
                status = 1

    print("step-settle " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
