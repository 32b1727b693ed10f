#!/usr/bin/env python3
"""Splits each endpoint's setup slack shift between a stage and extraction into its causes."""
import argparse
import statistics
import sys


def fail(message):
    print(f"stage_shift: FAIL, {message}")
    sys.exit(1)


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) == 2:
                fail(f"{path}:{number}: {fields[0]} is {fields[1]}")
            if len(fields) != 8:
                fail(f"{path}:{number}: unreadable line")
            name, slack, required, launch, arrival, start, wire, cells = fields
            try:
                record = {
                    "slack": float(slack), "required": float(required), "launch": float(launch),
                    "arrival": float(arrival), "start": start, "wire": float(wire), "cells": {},
                }
                for cell in filter(None, cells.split(";")):
                    instance, master, delay = cell.split(" ")
                    record["cells"][instance] = (master, float(delay))
            except ValueError:
                fail(f"{path}:{number}: unreadable figure")
            paths[name] = record
    if not paths:
        fail(f"no endpoints in {path}")
    return paths


# shares of the shift, each signed so that they add up to stage slack less extracted slack
def split(stage, extracted):
    shares = {"capture clock": stage["required"] - extracted["required"],
              "launch clock": extracted["launch"] - stage["launch"],
              "wire": extracted["wire"] - stage["wire"],
              "same cells": 0.0, "resized cells": 0.0, "added cells": 0.0, "removed cells": 0.0}
    for instance, (master, delay) in extracted["cells"].items():
        if instance in stage["cells"]:
            stage_master, stage_delay = stage["cells"][instance]
            key = "same cells" if stage_master == master else "resized cells"
            shares[key] += delay - stage_delay
        else:
            shares["added cells"] += delay
    for instance, (master, delay) in stage["cells"].items():
        if instance not in extracted["cells"]:
            shares["removed cells"] -= delay
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="paths of the stage, from scripts/stage_paths.tcl")
    parser.add_argument("--extracted", required=True, help="paths of the extracted layout")
    parser.add_argument("--label", required=True)
    parser.add_argument("--output", help="per-endpoint table")
    args = parser.parse_args()

    stage = read_paths(args.stage)
    extracted = read_paths(args.extracted)
    missing = sorted(set(extracted) - set(stage))
    if missing:
        fail(f"{len(missing)} endpoints missing at {args.label}, {missing[:3]}")

    rows = []
    for name, routed in extracted.items():
        shares = split(stage[name], routed)
        shift = stage[name]["slack"] - routed["slack"]
        rest = shift - sum(shares.values())
        if abs(rest) > 0.5:
            fail(f"{name}: shares add up to {sum(shares.values()):.1f} ps of a {shift:.1f} ps shift")
        rows.append((name, shift, shares, stage[name]["start"] == routed["start"]))

    keys = list(rows[0][2])
    print(f"stage_shift: {args.label}, {len(rows)} endpoints, shift = stage slack less extracted slack (ps)")
    print(f"{'share':15} {'mean':>8} {'min':>8} {'max':>8}")
    print(f"{'shift':15} {statistics.mean(r[1] for r in rows):+8.1f} {min(r[1] for r in rows):+8.1f} "
          f"{max(r[1] for r in rows):+8.1f}")
    for key in keys:
        values = [r[2][key] for r in rows]
        print(f"{key:15} {statistics.mean(values):+8.1f} {min(values):+8.1f} {max(values):+8.1f}")
    same_start = sum(1 for r in rows if r[3])
    print(f"stage_shift: {same_start} of {len(rows)} worst paths start at the same point in both")
    rows.sort(key=lambda r: -r[1])
    for name, shift, shares, _ in rows[:5]:
        parts = ", ".join(f"{key} {value:+.1f}" for key, value in shares.items() if abs(value) >= 0.05)
        print(f"stage_shift: {shift:+.1f} ps at {name}: {parts}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("# written by scripts/stage_shift.py\nendpoint\tshift\t" + "\t".join(keys) + "\n")
            for name, shift, shares, _ in rows:
                handle.write(f"{name}\t{shift:.2f}\t" + "\t".join(f"{shares[k]:.2f}" for k in keys) + "\n")


if __name__ == "__main__":
    main()
