#!/usr/bin/env python3
"""Hold slack of every input port by mode and corner, from the tables that scripts/port_slack.tcl wrote."""
import argparse
import fnmatch
import sys

CORNERS = ("ss", "tt", "ff")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--class", dest="classes", action="append", default=[], metavar="NAME=PATTERN")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--band", type=float, required=True, help="ps above the margin that a port may end at ff")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    classes = [item.partition("=")[::2] for item in args.classes]
    modes = args.modes.split()
    slack = {}
    ends = {}
    cells = {}
    for table in args.tables:
        with open(table) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    mode, corner, port, value, end, count = fields
                    slack[port, mode, corner] = float(value)
                    cells[port] = int(count)
                except ValueError:
                    sys.exit(f"port_slack: FAIL, unreadable line in {table}: {line.rstrip()}")
                ends[port, mode, corner] = end
    ports = sorted({port for port, _, _ in slack})
    if not ports:
        sys.exit("port_slack: FAIL, no port in the tables")
    for mode in modes:
        for corner in CORNERS:
            if not any(key[1:] == (mode, corner) for key in slack):
                sys.exit(f"port_slack: FAIL, no figure in {mode} mode at {corner}")

    def class_of(port):
        return next((name for name, pattern in classes if fnmatch.fnmatchcase(port, pattern)), "other")

    with open(args.output, "w") as handle:
        handle.write("# port\tclass\tdelay cells\t" + "\t".join(f"{mode} {corner}" for mode in modes for corner in CORNERS)
                     + "\tendpoint at ff\n")
        for port in ports:
            figures = [f"{slack[port, mode, corner]:.1f}" if (port, mode, corner) in slack else "-"
                       for mode in modes for corner in CORNERS]
            end = ends.get((port, modes[0], "ff"), "-")
            handle.write(f"{port}\t{class_of(port)}\t{cells[port]}\t" + "\t".join(figures) + f"\t{end}\n")

    # lowest figure of each port at each corner over the modes
    below = []
    for mode in modes:
        for corner in CORNERS:
            short = [port for port in ports if slack.get((port, mode, corner), args.margin) < args.margin]
            below.extend((port, mode, corner) for port in short)
            timed = sum(1 for port in ports if (port, mode, corner) in slack)
            low = min(slack[key] for key in slack if key[1:] == (mode, corner))
            print(f"port_slack: {mode} {corner}: {timed} ports, lowest {low:.1f} ps, {len(short)} below {args.margin:g} ps")

    top = args.margin + args.band
    print(f"port_slack: worst hold slack at ff over the modes, by class (ports in {args.margin:g} to {top:g} ps, above it "
          "with a delay cell, above it with none)")
    above_with_cells = []
    for name in [name for name, _ in classes] + ["other"]:
        members = [port for port in ports if class_of(port) == name]
        if not members:
            continue
        worst = {port: min(slack[port, mode, "ff"] for mode in modes if (port, mode, "ff") in slack) for port in members}
        inside = sum(1 for port in members if args.margin <= worst[port] <= top)
        padded = [port for port in members if worst[port] > top and cells[port] > 0]
        bare = sum(1 for port in members if worst[port] > top and cells[port] == 0)
        above_with_cells.extend((worst[port], port) for port in padded)
        print(f"port_slack: {name:9s} {len(members):4d} ports, {inside:4d} in the band, {len(padded):4d} above with "
              f"a delay cell, {bare:4d} above with none, {min(worst.values()):6.1f} to {max(worst.values()):6.1f} ps")
    for value, port in sorted(above_with_cells, reverse=True)[:20]:
        print(f"port_slack: above the band with {cells[port]} delay cells: {port} {value:.1f} ps at ff")

    if below:
        for port, mode, corner in below[:10]:
            print(f"port_slack: {port} {slack[port, mode, corner]:.1f} ps in {mode} mode at {corner}, to {ends[port, mode, corner]}")
        print(f"port_slack: FAIL, {len({port for port, _, _ in below})} ports below their {args.margin:g} ps margin "
              f"({len(below)} figures)")
        sys.exit(1)
    print(f"port_slack: PASS, {len(ports)} ports, none below {args.margin:g} ps in {' or '.join(modes)} mode at any corner")


if __name__ == "__main__":
    main()
