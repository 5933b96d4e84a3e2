#!/usr/bin/env python3
"""Scan shift and capture simulation of a stitched netlist: testbench and verdict."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = {
    "dfe_lane": {"chains": 12},
    "dfe_top": {"chains": 104},
}

# Marker length, in bits
MARK_BITS = 16

# Cycles shifted past the longest listed chain before a chain counts as broken
WINDOW_MARGIN = 32

# Chains may differ by this many flops
LENGTH_SPREAD = 2


def mark(chain):
    """1, 0, the chain number and its complement, so that no chain's marker
    equals another's or the complement of another's."""
    number = format(chain, "07b")
    return "10" + number + "".join("1" if bit == "0" else "0" for bit in number)


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def read_record(path):
    """Chains of a chain record: length, top flops ahead of a tile chain and
    the listed flop names in shift order."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) length (\d+)(.*)", line)
        if header:
            current = int(header.group(1))
            extra = header.group(3)
            top = re.search(r"\btop (\d+)", extra)
            lane = re.search(r"\blane (\d+) tile_chain (\d+)", extra)
            chains[current] = {
                "length": int(header.group(2)),
                "top": int(top.group(1)) if top else None,
                "lane": (int(lane.group(1)), int(lane.group(2))) if lane else None,
                "flops": [],
            }
        elif current is not None and line.startswith("  ") and line.split():
            chains[current]["flops"].append(line.split()[0])
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


# Testbench

BENCH = """\
`timescale 1ns/1ps

// Scan shift and capture of {level}, generated from its chain record
module scan_tb;

  localparam int CHAINS = {chains};
  localparam int WINDOW = {window};
  localparam int MARK = {mark_bits};

  logic              dclk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] marks [MARK];
  logic [31:0]       lfsr = 32'h1;

  // Functional inputs stay unknown throughout, and rclk too, since the test
  // clock mux must keep it out of the ring domain. The resets are held
  // inactive, as test mode holds them.
{instance}

  // Test clock, 100 MHz
  always #5 dclk = !dclk;

  // Marker bit k of every chain, first bit first
  initial begin
{marks}
  end

  // One shift cycle: read scan_out, drive scan_in, pass one rising edge
  task automatic step(input logic [CHAINS-1:0] bits, input string phase, input int index);
    $display("%s %0d %b %b", phase, index, scan_out, bits);
    scan_in = bits;
    @(negedge dclk);
  endtask

  task automatic random_bits(output logic [CHAINS-1:0] bits);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
      bits[c] = lfsr[0];
    end
  endtask

  initial begin
    logic [CHAINS-1:0] bits;

    $display("scan bench {level} chains %0d window %0d mark %0d", CHAINS, WINDOW, MARK);
    #1;

    // Marker into every chain from the power-up state, then zeros
    for (int k = 0; k < WINDOW + MARK; k++) begin
      step(k < MARK ? marks[k] : '0, "shift", k);
    end

    // Known random state in every flop
    for (int k = 0; k < WINDOW; k++) begin
      random_bits(bits);
      step(bits, "load", k);
    end

    // One capture cycle with the functional inputs unknown
    scan_en = 1'b0;
    @(negedge dclk);
    scan_en = 1'b1;

    for (int k = 0; k < WINDOW; k++) begin
      step('0, "unload", k);
    end

    $display("scan bench done");
    $finish;
  end

endmodule
"""

INSTANCES = {
    "dfe_lane": """\
  dfe_lane dut (
    .dclk          (dclk),
    .rclk          (1'bx),
    .drst_n        (1'b1),
    .rrst_n        (1'b1),
    .smp_data      ({200{1'bx}}),
    .smp_valid     (1'bx),
    .dec_data      (),
    .dec_valid     (),
    .ring_in_valid (1'bx),
    .ring_in_data  ({32{1'bx}}),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );""",
    "dfe_top": """\
  dfe_top dut (
    .dclk          (dclk),
    .rclk          (1'bx),
    .drst_n        (1'b1),
    .rrst_n        (1'b1),
    .fe_data       ({1600{1'bx}}),
    .fe_valid      ({8{1'bx}}),
    .fec_data      (),
    .fec_valid     (),
    .ring_in_valid (1'bx),
    .ring_in_data  ({32{1'bx}}),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );""",
}


def bench(args):
    chains = LEVELS[args.level]["chains"]
    record = read_record(args.chains)
    window = max(chain["length"] for chain in record.values()) + WINDOW_MARGIN
    marks = []
    for k in range(MARK_BITS):
        bits = "".join(mark(c)[k] for c in reversed(range(chains)))
        marks.append(f"    marks[{k}] = {chains}'b{bits};")
    text = BENCH.format(level=args.level, chains=chains, window=window, mark_bits=MARK_BITS,
                        instance=INSTANCES[args.level], marks="\n".join(marks))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan bench for {args.level}: {chains} chains, {window} shift cycles a pass, "
          f"markers of {MARK_BITS} bits, written to {args.out}")
    return 0


# Verdict

def read_log(path, chains):
    """Rows of each phase: scan_out and scan_in, each a string with chain 0 first."""
    rows = {"shift": {}, "load": {}, "unload": {}}
    header = None
    done = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("scan bench ") and "window" in words:
            header = {"chains": int(words[words.index("chains") + 1]),
                      "window": int(words[words.index("window") + 1]),
                      "mark": int(words[words.index("mark") + 1])}
        elif line.strip() == "scan bench done":
            done = True
        elif len(words) == 4 and words[0] in rows and words[1].isdigit():
            if any(len(word) != chains or not re.fullmatch(r"[01xXzZ]+", word) for word in words[2:]):
                raise ValueError(f"unreadable row: {line}")
            rows[words[0]][int(words[1])] = (words[2][::-1].lower(), words[3][::-1].lower())
    if header is None:
        raise ValueError("the log has no bench header")
    if not done:
        raise ValueError("the simulation did not reach its end")
    if header["chains"] != chains or header["mark"] != MARK_BITS:
        raise ValueError(f"the bench was built for {header['chains']} chains and "
                         f"{header['mark']}-bit markers")
    window = header["window"]
    for phase, count in (("shift", window + MARK_BITS), ("load", window), ("unload", window)):
        if sorted(rows[phase]) != list(range(count)):
            raise ValueError(f"the log has {len(rows[phase])} of {count} {phase} rows")
    return header, rows


def flop_name(record, tile_record, chain, index):
    """Name of the flop at an index from scan_in, where the records list it."""
    entry = record.get(chain)
    if entry is None:
        return "?"
    top = entry["top"] if entry["top"] is not None else len(entry["flops"])
    if index < top:
        return entry["flops"][index] if index < len(entry["flops"]) else "?"
    if entry["lane"] and tile_record:
        lane, tile_chain = entry["lane"]
        flops = tile_record.get(tile_chain, {}).get("flops", [])
        offset = index - top
        if offset < len(flops):
            return f"u_lane{lane}/{flops[offset]}"
    return "?"


def judge(args):
    chains = LEVELS[args.level]["chains"]
    failures = []
    try:
        record = read_record(args.chains)
        tile_record = read_record(args.tile_chains) if args.tile_chains else {}
        header, rows = read_log(args.log, chains)
    except (OSError, ValueError) as error:
        print(f"scan-sim {args.level}: cannot judge: {error}")
        print(f"scan-sim {args.level} FAIL")
        return 1

    window = header["window"]
    shift = ["".join(rows["shift"][k][0][c] for k in range(window + MARK_BITS)) for c in range(chains)]
    loaded = ["".join(rows["load"][k][1][c] for k in range(window)) for c in range(chains)]
    unload = ["".join(rows["unload"][k][0][c] for k in range(window)) for c in range(chains)]
    print(f"scan-sim {args.level}: {chains} chains, shift window {window} cycles, "
          f"{MARK_BITS}-bit marker on each chain")

    # Lengths: the first cycle at which the chain's own marker, or its
    # complement, leaves scan_out
    lengths = {}
    polarities = {}
    for c in range(chains):
        stream = shift[c]
        own = mark(c)
        found = None
        for length in range(1, window + 1):
            seen = stream[length:length + MARK_BITS]
            if seen == own:
                found = (length, "true")
                break
            if seen == complement(own):
                found = (length, "inverted")
                break
        listed = record.get(c, {}).get("length")
        if found:
            length, polarity = found
            lengths[c] = length
            polarities[c] = polarity
            note = f"listed {listed}" if listed is not None else "not listed"
            print(f"chain {c} length {length} {polarity} ({note})")
            if listed is not None and listed != length:
                failures.append(f"chain {c} shifts {length} flops, the chain record lists {listed}")
            continue

        # Broken: name what scan_out showed instead
        others = [d for d in range(chains) if d != c and (mark(d) in stream or complement(mark(d)) in stream)]
        tail = stream[-MARK_BITS:]
        if others:
            what = f"carries the marker of chain {others[0]}"
        elif set(tail) == {"x"} or set(tail) == {"z"}:
            what = f"stays {tail[0].upper()}"
        elif len(set(tail)) == 1:
            what = f"ends stuck at {tail[0]}"
        else:
            what = "never shows its marker"
        print(f"chain {c} broken: scan_out {what}")
        failures.append(f"chain {c} is broken (scan_out {what})")

    if len(record) != chains:
        failures.append(f"the chain record lists {len(record)} chains, the level has {chains}")
    if len(lengths) != chains:
        failures.append(f"{len(lengths)} of {chains} chains shift")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        print(f"chain lengths {shortest} to {longest}, spread {longest - shortest} (at most {LENGTH_SPREAD})")
        if longest - shortest > LENGTH_SPREAD:
            failures.append(f"chain lengths differ by {longest - shortest}, more than {LENGTH_SPREAD}")

    # Capture: every flop of a working chain must unload 0 or 1. Had the
    # capture edge shifted instead, each chain would unload its load stream
    # delayed by its length, with scan_in held over that edge.
    unknown_total = 0
    changed = 0
    for c, length in sorted(lengths.items()):
        stream = loaded[c] + loaded[c][-1]
        shifted = stream[window + 1 - length:window + 1]
        if polarities[c] == "inverted":
            shifted = complement(shifted)
        changed += sum(1 for k in range(length) if unload[c][k] in "01" and unload[c][k] != shifted[k])
        unknown = [k for k in range(length) if unload[c][k] not in "01"]
        if not unknown:
            continue
        unknown_total += len(unknown)
        names = [flop_name(record, tile_record, c, length - 1 - k) for k in unknown[:3]]
        print(f"chain {c} unloads {len(unknown)} unknown bits after capture, such as {', '.join(names)}")
        failures.append(f"chain {c} captured {len(unknown)} unknown values")
    flops = sum(lengths.values())
    print(f"capture with unknown functional inputs: {unknown_total} unknown bits in {flops} flops unloaded, "
          f"{changed} flops changed by the capture edge")
    if lengths and changed == 0:
        failures.append("the capture edge changed no flop, so scan_en never reached the flops")

    for failure in failures:
        print(f"failed: {failure}")
    print(f"scan-sim {args.level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    build = commands.add_parser("bench", help="write the testbench")
    build.add_argument("--level", choices=LEVELS, required=True)
    build.add_argument("--chains", required=True, help="chain record of the netlist")
    build.add_argument("--out", required=True)

    verdict = commands.add_parser("judge", help="judge the simulation log")
    verdict.add_argument("--level", choices=LEVELS, required=True)
    verdict.add_argument("--chains", required=True, help="chain record of the netlist")
    verdict.add_argument("--tile-chains", help="the tile's chain record, for names at the top")
    verdict.add_argument("--log", required=True)

    args = parser.parse_args()
    return bench(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
