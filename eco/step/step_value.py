#!/usr/bin/env python3
"""STEP as read back in the four-state simulation after reset.

Every response of the tile to a read of STEP (address 0x001) without the
error bit must carry the expected value with no unknown bit, and there must
be at least one.
"""

import argparse
import re
import sys

F_RESP = 30
F_ERR = 29
F_ADDR_LO = 16
STEP_ADDRESS = 0x001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--package', required=True, help='dfe_pkg.sv whose STEP_DEFAULT is expected')
    args = parser.parse_args()

    match = re.search(r"STEP_DEFAULT\s*=\s*16'h([0-9A-Fa-f]{4})", open(args.package).read())
    if not match:
        sys.exit(f'step-value: no STEP_DEFAULT in {args.package}')
    expected = int(match.group(1), 16)
    reads = 0
    faults = []
    for line in open(args.log):
        found = re.match(r'xstate response (\S+)', line)
        if not found:
            continue
        text = found.group(1)
        if not re.fullmatch(r'[0-9a-fA-F]{8}', text):
            if re.fullmatch(r'[0-9a-fA-F]{4}', text[:4]):
                head = int(text[:4], 16) << 16
                if (head >> F_RESP) & 1 and ((head >> F_ADDR_LO) & 0x1FF) == STEP_ADDRESS:
                    reads += 1
                    faults.append(f'STEP read {text} has unknown bits')
            continue
        word = int(text, 16)
        if not (word >> F_RESP) & 1 or ((word >> F_ADDR_LO) & 0x1FF) != STEP_ADDRESS:
            continue
        # A node that is not ready yet answers with the error bit and no data
        if (word >> F_ERR) & 1:
            continue
        reads += 1
        if word & 0xFFFF != expected:
            faults.append(f'STEP read {word & 0xFFFF:04x}, expected {expected:04x}')
    if reads == 0:
        faults.append('no read of STEP was answered')
    for fault in faults[:5]:
        print(f'failed: {fault}')
    print(f'step-value: {reads} reads of STEP, expected {expected:04x}: {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
