#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

STAGES = ["place", "cts", "global_route"]
OPTIMISM_PS = 20.0
CORRELATION_PS = 25.0
# the margin changes the layout it was measured on, so it keeps this much in hand
GUARD_PS = 5.0
STEP_PS = 5.0


def fail(message):
    print(f"stage_margins: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                fail(f"unreadable line in {path}: {line}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                slacks[fields[0]] = fields[1]
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def compare(extracted, stage_path):
    stage = read_slacks(stage_path)
    shifts = {}
    missing = []
    for name, slack in extracted.items():
        value = stage.get(name, "missing")
        if isinstance(value, str):
            missing.append(f"{name} ({value})")
        else:
            shifts[name] = value - slack
    return shifts, missing


def summary(label, shifts, missing):
    values = sorted(shifts.values())
    if not values:
        fail(f"{label}: no endpoint matched")
    worst = max(shifts, key=shifts.get)
    print(f"{label:13} {len(values):5d} {len(missing):7d} {statistics.mean(values):+8.1f} "
          f"{statistics.pstdev(values):7.1f} {values[0]:+8.1f} {values[-1]:+8.1f}  {worst}")


def header():
    print(f"{'stage':13} {'ends':>5} {'missing':>7} {'mean':>8} {'stdev':>7} {'least':>8} {'most':>8}  "
          "most optimistic endpoint (shift = stage slack - extracted slack, ps)")


def read_gates(path):
    gates = {}
    registers = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            if line.startswith("# registers") and len(fields) == 4:
                registers = (int(fields[1]), float(fields[2]), float(fields[3]))
                continue
            if not line or line.startswith("#"):
                continue
            if len(fields) != 3:
                fail(f"unreadable line in {path}: {line}")
            gates[fields[0]] = float(fields[2])
    if not gates or registers is None:
        fail(f"no clock gates or no register arrival in {path}")
    return gates, registers


# The tree builder places a gate higher or lower in the tree from one build to the next (one gate's advance
# was 74.9, 52.4 and 98.6 ps on three builds), and placement must not read a gate enable better than the
# tree will give it. Each gate therefore takes its largest advance over this build and the earlier builds
# named, while the registers' latency and slew come from this build alone.
def read_gate_pool(paths):
    gates, registers = read_gates(paths[0])
    for path in paths[1:]:
        earlier, _ = read_gates(path)
        if set(earlier) != set(gates):
            fail(f"{path} names other clock gates than {paths[0]}")
        for name, value in earlier.items():
            gates[name] = max(gates[name], value)
    return gates, registers


def advance_lines(gates):
    return [f"set {{clock_gate_advance({name})}} {gates[name]:.1f}\n" for name in sorted(gates)]


def advance(args):
    gates, (count, mean, slew) = read_gate_pool(args.gates)
    values = sorted(gates.values())
    with open(args.output, "w") as handle:
        handle.write(f"# clock model measured on {', '.join(args.gates)}, each gate at its largest advance, "
                     "written by scripts/stage_margins.py\n")
        handle.write(f"set clock_model(latency) {mean:.1f}\n")
        handle.write(f"set clock_model(transition) {slew:.1f}\n")
        handle.writelines(advance_lines(gates))
    print(f"stage_margins: {len(gates)} clock gates ahead of {count} registers (mean arrival {mean:.1f} ps, "
          f"mean slew {slew:.1f} ps) "
          f"by {values[0]:.1f} to {values[-1]:.1f} ps, mean {statistics.mean(values):.1f} ps")


def parse_stages(items):
    stages = {}
    for item in items:
        name, _, path = item.partition("=")
        if name not in STAGES or not path:
            fail(f"bad --stage {item}")
        stages[name] = path
    return stages


def largest_shifts(label, extracted, stages, report):
    found = {}
    for name in STAGES:
        shifts, missing = compare(extracted, stages[name])
        if report:
            summary(name, shifts, missing)
        if missing:
            fail(f"{label}, {name}: {len(missing)} endpoints not timed, {', '.join(missing[:3])}")
        worst = max(shifts, key=shifts.get)
        over = sum(1 for shift in shifts.values() if shift > OPTIMISM_PS)
        found[name] = (shifts[worst], worst, over, label)
    return found


# an earlier build's measurement, kept by make margin-keep: NAME=FOLDER
def read_pool(item):
    label, _, folder = item.partition("=")
    if not label or not folder:
        fail(f"bad --pool {item}")
    extracted = read_slacks(f"{folder}/endpoints.tsv")
    stages = {name: f"{folder}/{name}_0.tsv" for name in STAGES}
    return largest_shifts(label, extracted, stages, False)


def table(args):
    extracted = read_slacks(args.extracted)
    stages = parse_stages(args.stage)
    if set(stages) != set(STAGES):
        fail(f"the table needs every stage: {', '.join(STAGES)}")
    header()
    builds = [largest_shifts(args.run, extracted, stages, True)] + [read_pool(item) for item in args.pool or []]
    margins = {}
    for name in STAGES:
        largest, worst, over, label = max((build[name] for build in builds), key=lambda found: found[0])
        needed = largest - OPTIMISM_PS + GUARD_PS
        margins[name] = (max(0.0, STEP_PS * math.ceil(needed / STEP_PS)), largest, worst, over, label)
        for build in builds:
            print(f"stage_margins: {name} largest shift {build[name][0]:+.1f} ps on {build[name][3]}")
    gates, (count, mean, slew) = read_gate_pool(args.gates)
    labels = ", ".join([args.run] + [item.partition("=")[0] for item in args.pool or []])
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/stage_margins.py from {labels}, {len(extracted)} worst "
                     "extracted setup endpoints at ss each; do not edit\n")
        handle.write(f"# margin = largest shift over these builds less {OPTIMISM_PS:.0f} ps, plus {GUARD_PS:.0f} ps, "
                     f"rounded up to {STEP_PS:.0f} ps, never below 0\n")
        for name in STAGES:
            margin, largest, worst, over, label = margins[name]
            handle.write(f"# {name}: largest shift {largest:+.1f} ps at {worst} on {label}, {over} endpoints over "
                         f"{OPTIMISM_PS:.0f} ps there\n")
            handle.write(f"set stage_margins({name}) {margin:.0f}\n")
        handle.write(f"# placement gives the ideal clock the mean arrival and rising slew of {count} registers of "
                     f"{args.run}, and each clock gate's clock pin an arrival this much earlier, at ss on extracted "
                     f"wires, the largest of {len(args.gates)} builds\n")
        handle.write(f"set clock_model(latency) {mean:.1f}\n")
        handle.write(f"set clock_model(transition) {slew:.1f}\n")
        handle.writelines(advance_lines(gates))
    for name in STAGES:
        print(f"stage_margins: {name} margin {margins[name][0]:.0f} ps")
    print(f"stage_margins: {args.output} written")


def check(args):
    extracted = read_slacks(args.extracted)
    stages = parse_stages(args.stage)
    header()
    failed = 0
    for name, path in stages.items():
        shifts, missing = compare(extracted, path)
        summary(name, shifts, missing)
        over = [end for end, shift in shifts.items() if shift > OPTIMISM_PS]
        for end in sorted(over, key=shifts.get, reverse=True)[:5]:
            print(f"  {name}: {end} {shifts[end]:+.1f} ps")
        for end in missing[:5]:
            print(f"  {name}: {end} not timed")
        failed += len(over) + len(missing)
    if failed:
        fail(f"{failed} endpoints more than {OPTIMISM_PS:.0f} ps better than extraction or not timed")
    print(f"stage_margins: PASS, no stage more than {OPTIMISM_PS:.0f} ps better than extraction")


def correlate(args):
    extracted = read_slacks(args.extracted)
    stages = parse_stages(args.stage)
    header()
    failed = 0
    for name, path in stages.items():
        shifts, missing = compare(extracted, path)
        summary(name, shifts, missing)
        over = [end for end, shift in shifts.items() if abs(shift) > CORRELATION_PS]
        for end in sorted(over, key=lambda end: abs(shifts[end]), reverse=True)[:5]:
            print(f"  {name}: {end} {shifts[end]:+.1f} ps")
        for end in missing[:5]:
            print(f"  {name}: {end} not timed")
        failed += len(over) + len(missing)
    if failed:
        fail(f"{failed} endpoints more than {CORRELATION_PS:.0f} ps from extracted slack or not timed")
    print(f"stage_margins: PASS, every endpoint within {CORRELATION_PS:.0f} ps of extracted slack")


def main():
    parser = argparse.ArgumentParser(description="stage setup slack against extracted slack")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("table", "check", "correlate"):
        command = commands.add_parser(name)
        command.add_argument("--extracted", required=True)
        command.add_argument("--stage", action="append", required=True)
    commands.choices["table"].add_argument("--run", required=True)
    commands.choices["table"].add_argument("--gates", action="append", required=True)
    commands.choices["table"].add_argument("--pool", action="append",
                                           help="NAME=FOLDER of an earlier build's measurement, from make margin-keep")
    command = commands.add_parser("advance")
    command.add_argument("--gates", action="append", required=True)
    command.add_argument("--output", required=True)
    commands.choices["table"].add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        {"table": table, "check": check, "correlate": correlate, "advance": advance}[args.command](args)
    except (OSError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
