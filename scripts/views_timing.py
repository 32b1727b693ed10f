#!/usr/bin/env python3
import argparse
import concurrent.futures
import importlib.machinery
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "views_timing.tcl")
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "cfg_clk")
INTERFACES = (
    ("L1 ports", r"l1_\d+_"),
    ("register port", r"reg_"),
    ("AXI", r"axi_"),
    ("through-bus in", r"bus_in\["),
    ("through-bus out", r"bus_out\["),
    ("scan", r"scan_(in|out)\["),
    ("resets", r"(core|cfg)_rst_n$"),
)


def interface(port):
    for label, pattern in INTERFACES:
        if re.match(pattern, port):
            return label
    return None


def netlist_ports(path, design):
    loader = importlib.machinery.SourceFileLoader("views_check", os.path.join(HERE, "views_check"))
    return loader.load_module().netlist_ports(path, design)


def write_wrapper(path, ports, design):
    with open(path, "w") as handle:
        handle.write("module views_top (" + ", ".join(ports) + ");\n")
        for name, (direction, left, right, _) in ports.items():
            handle.write(f"  {direction} " + (f"[{left}:{right}] " if left else "") + f"{name};\n")
        handle.write(f"  {design} u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");\n")
        handle.write("endmodule\n")


def reference_arrivals(path, corner):
    """Each clock's arrival at the register that the hand-off budgets count from, midway between early and late."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"views: {corner} (\S+) budget reference (\S+), clock arrival (-?[0-9.]+) to (-?[0-9.]+) ps",
                             line)
            if match:
                found[match.group(1)] = (float(match.group(3)) + float(match.group(4))) / 2
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        raise ValueError(f"{path}: no budget reference of {', '.join(missing)} at {corner}")
    return found


DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)( -add_delay)?"
                   r"(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{(\S+)\}\]$")


def budget_constraints(handoff, means):
    """The hand-off constraints with every budget counted from the mean register arrival of its clock."""
    with open(handoff) as handle:
        text = handle.read().replace("\\\n", " ")
    kept = []
    delays = {}
    shifted = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#") or line.startswith("current_design "):
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            kept.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            raise ValueError(f"{handoff}:{number}: cannot read '{line[:100]}'")
        kind, value, clock, side, add, port = match.groups()
        value = float(value)
        if "-reference_pin" in line:
            if clock not in means:
                raise ValueError(f"{handoff}:{number}: no mean arrival of {clock}")
            value += means[clock] if kind == "input" else -means[clock]
            shifted += 1
        delays[(kind, port, side)] = (clock, value)
        kept.append(f"set_{kind}_delay {value:.3f} -clock [get_clocks {{{clock}}}] {side} -add_delay "
                    f"[get_ports {{{port}}}]")
    clocks = {}
    for line in kept:
        match = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
        if match:
            clocks[match.group(1)] = {"period": float(match.group(2))}
    for line in kept:
        match = re.match(r"set_clock_uncertainty (-setup|-hold) ([0-9.]+) (\S+)$", line)
        if match and match.group(3) in clocks:
            clocks[match.group(3)][match.group(1)[1:]] = float(match.group(2))
    incomplete = [name for name, clock in clocks.items() if {"period", "setup", "hold"} - set(clock)]
    if sorted(clocks) != sorted(CLOCKS) or incomplete:
        raise ValueError(f"{handoff}: clocks {sorted(clocks)}, without period or uncertainty: {incomplete}")
    if not delays or not shifted:
        raise ValueError(f"{handoff}: no port delays counted from a register")
    constants = set()
    for line in kept:
        match = re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]$", line)
        if match:
            constants.add(match.group(1))
    return "\n".join(kept) + "\n", delays, clocks, constants


def run_session(arguments, side, corner, sdc, wrapper, model, folder, label):
    environment = dict(os.environ, VIEWS_TIMING_SIDE=side, VIEWS_TIMING_CORNER=corner,
                       VIEWS_TIMING_DESIGN=arguments.design,
                       VIEWS_TIMING_LIBS=os.path.join(arguments.tech, f"lib_{corner}.txt"),
                       VIEWS_TIMING_NETLIST=os.path.join(arguments.views, arguments.design + ".v"),
                       VIEWS_TIMING_SPEF=os.path.join(arguments.views, arguments.design + ".spef"),
                       VIEWS_TIMING_MODEL=model, VIEWS_TIMING_WRAPPER=wrapper, VIEWS_TIMING_SDC=sdc)
    log = os.path.join(folder, f"{label}_{corner}.log")
    with open(log, "w") as handle:
        try:
            run = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", SESSION], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return log, status


def read_session(log, status, side, corner, design):
    """Port results of one session, or the reason it can't be used."""
    ports = {}
    header = None
    done = False
    problems = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("timing: side "):
                header = line.split()
            elif line.startswith("timing: port "):
                words = line.split()
                try:
                    name, direction = words[2], words[3]
                    fields = dict(zip(words[4::2], words[5::2]))
                    int(fields["loads"])
                    ports[name] = {"direction": direction, **{key: None if fields[key] == "none" else float(fields[key])
                                                            for key in ("setup", "hold", "late", "early")}}
                except (IndexError, KeyError, ValueError):
                    problems.append(f"unread line '{line[:80]}'")
            elif line == "timing: done":
                done = True
            elif re.match(r"^(Error|\[ERROR)", line) or "not found" in line:
                problems.append(line[:160])
            elif re.match(r"^(Warning|\[WARNING)", line) and not re.search(r"\.lib(\s|,|:|$)", line):
                problems.append(line[:160])
    if status != 0:
        problems.insert(0, f"exit {status}")
    if side == "flat":
        wanted = ["timing:", "side", side, "corner", corner, "block", design, "instances"]
    else:
        wanted = ["timing:", "side", side, "corner", corner, "block", design, "library", f"{design}_{corner}"]
    if header is None or header[:len(wanted)] != wanted:
        problems.append(f"session header {' '.join(header or ['missing'])}")
    if not done:
        problems.append("the session did not finish")
    if not ports:
        problems.append("no ports reported")
    return ports, problems


def compare(delays, clocks, constants, flat, model, bound_ps, bound_share):
    """One row a port and quantity: label, port, interface, flat value, model value, difference, bound."""
    rows = []
    missing = []
    untimed = set()
    for port in sorted(set(flat) | set(model)):
        if port in clocks or port in constants:
            continue
        group = interface(port)
        if port not in flat or port not in model:
            missing.append(f"{port} timed on one side only")
            continue
        direction = flat[port]["direction"]
        budgeted = any((kind, port, side) in delays for kind in ("input", "output") for side in ("-min", "-max"))
        quantities = [("setup", "setup"), ("hold", "hold")]
        if direction == "output":
            quantities += [("clock-to-output late", "late"), ("clock-to-output early", "early")]
        for label, key in quantities:
            first, second = flat[port][key], model[port][key]
            if first is None and second is None:
                if budgeted:
                    untimed.add(port)
                continue
            if first is None or second is None:
                missing.append(f"{port} {label}: no path in the {'flat netlist' if first is None else 'model'}")
                continue
            arc = arc_value(label, port, direction, first, delays, clocks)
            bound = max(bound_ps, bound_share * abs(arc)) if arc is not None else bound_ps
            rows.append((label, port, group or "other", first, second, second - first, bound))
    return rows, missing, sorted(untimed)


def arc_value(label, port, direction, value, delays, clocks):
    """What the model's arc stands for: clock-to-output, or the setup or hold time at the pin."""
    if label.startswith("clock-to-output"):
        return value
    kind = "input" if direction == "input" else "output"
    side = "-max" if label == "setup" else "-min"
    if (kind, port, side) not in delays:
        return None
    clock, delay = delays[(kind, port, side)]
    if kind == "output":
        return None
    if label == "setup":
        return clocks[clock]["period"] - clocks[clock]["setup"] - delay - value
    return delay - clocks[clock]["hold"] - value


def main():
    parser = argparse.ArgumentParser(description="times the block's ports through its timing models and flat")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="technology set-up folder with lib_CORNER.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--bad", action="append", default=[], metavar="CORNER=PATH",
                        help="a second model, judged by the failures it adds to the folder's own")
    parser.add_argument("--bound-ps", type=float, default=5.0)
    parser.add_argument("--bound-share", type=float, default=0.02)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    corners = [corner for corner in arguments.corners.split(",") if corner]
    if not corners or set(corners) - set(CORNERS):
        parser.error(f"--corners takes some of {CORNERS}")
    models = {corner: os.path.join(arguments.views, f"{arguments.design}_{corner}.lib") for corner in corners}
    for entry in arguments.liberty:
        corner, _, path = entry.partition("=")
        if corner not in models or not path:
            parser.error(f"--liberty {entry}: give CORNER=PATH with one of the corners timed")
        models[corner] = path
    bad = {}
    for entry in arguments.bad:
        corner, _, path = entry.partition("=")
        if corner not in models or not path:
            parser.error(f"--bad {entry}: give CORNER=PATH with one of the corners timed")
        bad[corner] = path

    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    base = os.path.join(arguments.views, arguments.design)
    needed = [base + ".v", base + ".spef", base + ".sdc"] + list(models.values()) + list(bad.values()) \
        + [os.path.join(arguments.views, f"liberty_{corner}.log") for corner in corners] \
        + [os.path.join(arguments.tech, f"lib_{corner}.txt") for corner in corners]
    absent = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        print(f"views_timing: FAIL, missing {', '.join(absent)}")
        return 1

    wrapper = os.path.join(arguments.out, "views_top.v")
    write_wrapper(wrapper, netlist_ports(base + ".v", arguments.design), arguments.design)

    constraints = {}
    for corner in corners:
        try:
            means = reference_arrivals(os.path.join(arguments.views, f"liberty_{corner}.log"), corner)
            text, delays, clocks, constants = budget_constraints(base + ".sdc", means)
        except (OSError, ValueError) as error:
            print(f"views_timing: FAIL, {corner} constraints: {error}")
            return 1
        path = os.path.join(arguments.out, f"budgets_{corner}.sdc")
        with open(path, "w") as handle:
            handle.write(f"# written by scripts/views_timing.py from {base}.sdc, budgets counted from the clock "
                         f"arrival at the reference register at {corner}: "
                         + ", ".join(f"{clock} {means[clock]:.1f} ps" for clock in CLOCKS) + "\n" + text)
        constraints[corner] = (path, delays, clocks, constants)

    sides = [("flat", "flat", corner, "") for corner in corners]
    sides += [("model", "model", corner, models[corner]) for corner in corners]
    sides += [("bad", "model", corner, path) for corner, path in bad.items()]
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for label, side, corner, model in sides:
            sessions[(label, corner)] = pool.submit(run_session, arguments, side, corner, constraints[corner][0],
                                                    wrapper, model, arguments.out, label)
    results = {}
    for (label, corner), future in sessions.items():
        log, status = future.result()
        ports, problems = read_session(log, status, "flat" if label == "flat" else "model", corner, arguments.design)
        if problems:
            failures.append(f"{label} {corner}: {problems[0]}"
                            + (f" and {len(problems) - 1} more" if len(problems) > 1 else "") + f", see {log}")
        results[(label, corner)] = ports

    found = {}
    for label in ["model"] + (["bad"] if bad else []):
        found[label] = judge(arguments, label, [corner for corner in corners if label == "model" or corner in bad],
                             constraints, results)
    if bad:
        known = set(found["model"][0])
        added = [text for text in found["bad"][0] if text not in known]
        print(f"views_timing: the second model adds {len(added)} failures to the {len(known)} of the folder's own")
        for text in added[:40]:
            print(f"added: {text}")
        failures += added
    else:
        failures += found["model"][0]
        for text in failures:
            if "over the bound" not in text:
                print(f"views_timing: FAIL, {text}")
        over = [text for text in failures if "over the bound" in text]
        if over:
            print(f"views_timing: FAIL, {len(over)} differences over the bound, such as:")
            for text in over[:20]:
                print(f"  {text}")
    with open(os.path.join(arguments.out, "failures.txt"), "w") as handle:
        handle.write("".join(f"{text}\n" for text in failures))
    print(f"views_timing: {len(failures)} failures, table in {found['model'][1]}")
    return 1 if failures else 0


def judge(arguments, label, corners, constraints, results):
    """Failures and the table of one model against the flat timing."""
    failures = []
    table = os.path.join(arguments.out, f"differences_{label}.csv")
    worst = {}
    with open(table, "w") as handle:
        handle.write("corner,interface,port,quantity,flat_ps,model_ps,difference_ps,bound_ps\n")
        for corner in corners:
            flat, model = results[("flat", corner)], results[(label, corner)]
            if not flat or not model:
                failures.append(f"{corner}: no ports to compare")
                continue
            _, delays, clocks, constants = constraints[corner]
            rows, missing, untimed = compare(delays, clocks, constants, flat, model, arguments.bound_ps,
                                             arguments.bound_share)
            failures += [f"{corner}: {text}" for text in missing]
            for quantity, port, group, first, second, difference, bound in rows:
                handle.write(f"{corner},{group},{port},{quantity},{first:.3f},{second:.3f},{difference:.3f},{bound:.3f}\n")
                key = (corner, group)
                if key not in worst or abs(difference) > abs(worst[key][4]):
                    worst[key] = (quantity, port, first, second, difference, bound)
                if abs(difference) > bound:
                    failures.append(f"{corner} {port} {quantity}: model {second:.1f} ps against flat {first:.1f} ps, "
                                    f"{difference:+.1f} ps, over the bound of {bound:.1f} ps")
            print(f"views_timing: {label} {corner}, {len(rows)} comparisons on {len(flat)} ports")
            if untimed:
                with open(os.path.join(arguments.out, f"untimed_{label}_{corner}.txt"), "w") as listing:
                    listing.write("".join(f"{port}\n" for port in untimed))
                print(f"views_timing: {label} {corner}, {len(untimed)} ports with budgets have no path in either view "
                      f"(unconnected inputs and constant outputs), such as {' '.join(untimed[:4])}")
    for corner in corners:
        for group in [name for name, _ in INTERFACES] + ["other"]:
            if (corner, group) in worst:
                quantity, port, first, second, difference, bound = worst[(corner, group)]
                over = sum(1 for text in failures if text.startswith(f"{corner} ") and "over the bound" in text
                           and interface(text.split()[1]) == (None if group == "other" else group))
                print(f"worst: {label} {corner} {group}: {difference:+.2f} ps at {port} {quantity} "
                      f"(flat {first:.2f}, model {second:.2f}, bound {bound:.2f}), {over} over the bound")
    return failures, table

if __name__ == "__main__":
    sys.exit(main())
