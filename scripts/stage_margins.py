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


def advance_lines(gates):
    return [f"set {{clock_gate_advance({name})}} {gates[name]:.1f}\n" for name in sorted(gates)]


def advance(args):
    gates, (count, mean, slew) = read_gates(args.gates)
    values = sorted(gates.values())
    with open(args.output, "w") as handle:
        handle.write(f"# clock model measured on {args.gates}, written by scripts/stage_margins.py\n")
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


# the margins that a build was made with, from the table it used
def read_used(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "set" and fields[1].startswith("stage_margins("):
                used[fields[1][len("stage_margins("):-1]] = float(fields[2])
    for name in STAGES:
        if name not in used:
            fail(f"{path} gives no margin for {name}")
    return used


# an earlier build's measurement, kept by make margin-keep: NAME=FOLDER
def read_pool(item):
    label, _, folder = item.partition("=")
    if not label or not folder:
        fail(f"bad --pool {item}")
    extracted = read_slacks(f"{folder}/endpoints.tsv")
    stages = {name: f"{folder}/{name}_0.tsv" for name in STAGES}
    return largest_shifts(label, extracted, stages, False), read_used(f"{folder}/margins.tcl")


# A stage's margin moves its own shift, because a stage with more margin repairs more and leaves less to
# the stages after it. Where the builds used different margins for a stage, the residual (largest shift
# less the margin used) is fitted as a line in the margin, and the margin is the least at which the line
# comes within the allowed shift less the guard. Otherwise the largest shift sets it.
def margin_for(name, builds):
    largest, worst, over, label = max((found[name] for found, _ in builds), key=lambda item: item[0])
    plain = largest - OPTIMISM_PS + GUARD_PS
    points = [(used[name], found[name][0] - used[name]) for found, used in builds]
    margins = sorted({margin for margin, _ in points})
    if len(margins) < 2:
        return plain, largest, worst, over, label, "largest shift"
    mean_margin = statistics.mean(margin for margin, _ in points)
    mean_residual = statistics.mean(residual for _, residual in points)
    spread = sum((margin - mean_margin) ** 2 for margin, _ in points)
    slope = sum((margin - mean_margin) * (residual - mean_residual) for margin, residual in points) / spread
    if slope >= 0:
        return plain, largest, worst, over, label, "largest shift, residual not falling with the margin"
    needed = mean_margin + (OPTIMISM_PS - GUARD_PS - mean_residual) / slope
    return needed, largest, worst, over, label, f"residual line {slope:+.2f} ps a ps of margin"


def table(args):
    extracted = read_slacks(args.extracted)
    stages = parse_stages(args.stage)
    if set(stages) != set(STAGES):
        fail(f"the table needs every stage: {', '.join(STAGES)}")
    header()
    builds = [(largest_shifts(args.run, extracted, stages, True), read_used(args.used))]
    builds += [read_pool(item) for item in args.pool or []]
    margins = {}
    for name in STAGES:
        needed, largest, worst, over, label, rule = margin_for(name, builds)
        margins[name] = (max(0.0, STEP_PS * math.ceil(needed / STEP_PS)), largest, worst, over, label, rule)
        for found, used in builds:
            print(f"stage_margins: {name} largest shift {found[name][0]:+.1f} ps on {found[name][3]}, "
                  f"built with {used[name]:.0f} ps")
        print(f"stage_margins: {name} needs {needed:.1f} ps by the {rule}")
    gates, (count, mean, slew) = read_gates(args.gates)
    labels = ", ".join([args.run] + [item.partition("=")[0] for item in args.pool or []])
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/stage_margins.py from {labels}, {len(extracted)} worst "
                     "extracted setup endpoints at ss each; do not edit\n")
        handle.write(f"# margin = largest shift on the stage's own database less {OPTIMISM_PS:.0f} ps, plus "
                     f"{GUARD_PS:.0f} ps, or where the builds used different margins the least margin at which "
                     "the fitted residual does the same, rounded up to "
                     f"{STEP_PS:.0f} ps, never below 0\n")
        for name in STAGES:
            margin, largest, worst, over, label, rule = margins[name]
            handle.write(f"# {name}: largest shift {largest:+.1f} ps at {worst} on {label}, {over} endpoints over "
                         f"{OPTIMISM_PS:.0f} ps there; by the {rule}\n")
            handle.write(f"set stage_margins({name}) {margin:.0f}\n")
        handle.write(f"# placement gives the ideal clock the mean arrival and rising slew of {count} registers of "
                     f"{args.run}, and each clock gate's clock pin an arrival this much earlier, at ss on extracted "
                     "wires\n")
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
    commands.choices["table"].add_argument("--used", required=True, help="the table that this build was made with")
    commands.choices["table"].add_argument("--gates", required=True)
    commands.choices["table"].add_argument("--pool", action="append",
                                           help="NAME=FOLDER of an earlier build's measurement, from make margin-keep")
    command = commands.add_parser("advance")
    command.add_argument("--gates", required=True)
    command.add_argument("--output", required=True)
    commands.choices["table"].add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        {"table": table, "check": check, "correlate": correlate, "advance": advance}[args.command](args)
    except (OSError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
