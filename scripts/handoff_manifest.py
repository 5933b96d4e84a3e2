#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size, sha256, sources and run."""

import argparse
import csv
import hashlib
import os
import sys

METHODS = {
    "copy": "copied unchanged from its source",
    "netlist": "written from the routed DEF by the layout tool "
               "(write_verilog -include_pwr_gnd); cells without signal pins "
               "(taps, fill, decaps) are left out, as in the netlist without supply pins",
    "extraction": "extract_parasitics on the routed DEF with the platform's "
                  "rules as model 0, under the corner's name, and the flow's "
                  "layer and via resistance; ASAP7 has one rule set, so the "
                  "SPEF of SS, TT and FF hold the same parasitics",
}
SDC_NOTE = ("the level's constraints of this mode; they source /opt/signoff/sdc.tcl, "
            "which states each port budget against the mean register arrival")

COLUMNS = ["file", "bytes", "sha256", "level", "design", "kind", "mode", "corner",
           "made_by", "sources", "commit", "target"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--made", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    rows = []
    planned = set()
    hashes = {}

    def hashed(path):
        if path not in hashes:
            hashes[path] = sha256(path)
        return hashes[path]

    with open(args.plan) as stream:
        entries = [line.rstrip("\n") for line in stream if line.strip()]
    if not entries:
        errors.append(f"{args.plan}: the plan lists no file")

    for line in entries:
        fields = line.split("|")
        if len(fields) != 8:
            errors.append(f"{args.plan}: unreadable entry: {line}")
            continue
        path, level, design, kind, mode, corner, method, sources = fields
        planned.add(os.path.normpath(path))
        if method not in METHODS:
            errors.append(f"{path}: unknown method {method}")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{path}: missing or empty")
            continue
        sources = [source for source in sources.split(",") if source]
        missing = [source for source in sources if not os.path.isfile(source)]
        if missing:
            errors.append(f"{path}: source {', '.join(missing)} is gone")
            continue
        digest = hashed(path)
        if method == "copy" and digest != hashed(sources[0]):
            errors.append(f"{path}: differs from its source {sources[0]}; remove it and hand off again")
        record = os.path.join(args.made, path + ".txt")
        try:
            with open(record) as stream:
                commit, target, variables = stream.readline().rstrip("\n").split("\t")
        except (OSError, ValueError):
            errors.append(f"{path}: no run record in {record}")
            continue
        made_by = SDC_NOTE if kind == "sdc" else METHODS[method]
        try:
            with open(os.path.join(args.made, sources[0] + ".txt")) as stream:
                source_commit, source_target, _ = stream.readline().rstrip("\n").split("\t")
            made_by += f"; the source was written by {source_target} at {source_commit}"
        except (OSError, ValueError, IndexError):
            pass
        rows.append({
            "file": os.path.relpath(path, args.root),
            "bytes": os.path.getsize(path),
            "sha256": digest,
            "level": level,
            "design": design,
            "kind": kind,
            "mode": mode,
            "corner": corner,
            "made_by": made_by,
            "sources": ";".join(f"{source}@{hashed(source)}" for source in sources),
            "commit": commit,
            "target": " ".join(part for part in (target, variables) if part),
        })

    manifest = os.path.normpath(args.out)
    for folder, _, names in os.walk(args.root):
        for name in names:
            path = os.path.normpath(os.path.join(folder, name))
            if path not in planned and path != manifest and not path.startswith(manifest + "."):
                errors.append(f"{path}: not part of this hand-off; remove it")

    if errors:
        for error in errors:
            print(f"handoff: {error}")
        print(f"handoff: {len(errors)} problem(s), no manifest written")
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(1)

    rows.sort(key=lambda row: row["file"])
    with open(args.out + ".new", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    total = sum(row["bytes"] for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB, listed in {args.out}")


if __name__ == "__main__":
    main()
