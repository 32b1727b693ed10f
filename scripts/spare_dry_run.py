#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import plain_name, read_netlist  # noqa: E402

# What one spare can stand for once its other inputs are moved from the tie-low net to tie-high or left low.
# Each entry is a choice of spare functions, and a tuple is a pair of spares wired in series.
STANDS_FOR = {
    "INV": ["INV", "NAND2", "NOR2", "XOR2", "AOI21", "OAI21"],
    "BUF": ["BUF", "AO21", "AO32", "OA332"],
    "HB": ["BUF", "AO21", "AO32", "OA332"],
    "NAND2": ["NAND2", "AOI21", "OAI21"],
    "NOR2": ["NOR2", "AOI21", "OAI21"],
    "AND2": ["AO21", "AO32", "OA332"],
    "AND3": ["AO32", "OA332"],
    "AND4": [("AO32", "AO21"), ("AO32", "AO32"), ("OA332", "AO21")],
    "AND5": [("AO32", "AO32"), ("OA332", "AO32"), ("OA332", "OA332")],
    "OR2": ["AO21", "AO32", "OA332"],
    "OR3": ["OA332"],
    "OR4": [("OA332", "AO21"), ("OA332", "AO32"), ("OA332", "OA332")],
    "OR5": [("OA332", "OA332")],
    "AO21": ["AO21", "AO32"],
    "AO22": ["AO32"],
    "AO32": ["AO32"],
    "AO221": [("AO32", "AO21"), ("AO32", "AO32")],
    "AO222": [("AO32", "AO32")],
    "AO33": [("AO32", "AO32")],
    "AO331": [("AO32", "AO32")],
    "AO332": [("AO32", "AO32")],
    "AOI21": ["AOI21"],
    "OAI21": ["OAI21"],
    "OAI22": [("OA332", "INV"), ("OA332", "NAND2")],
    "OA21": ["OA332"],
    "OA211": ["OA332"],
    "OA22": ["OA332"],
    "OA222": ["OA332"],
    "OA33": ["OA332"],
    "OA331": ["OA332"],
    "OA332": ["OA332"],
    "XOR2": ["XOR2"],
    "XNOR2": [("XOR2", "INV")],
    "SDFH": ["SDFH"],
}

SEQUENTIAL = re.compile(r"^(DFF|SDF)")


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)(x[0-9p]+)?f?_", master)
    base = match.group(1) if match else master
    if base.startswith("DFFH") or base.startswith("SDFH"):
        return "SDFH"
    if base in ("BUF", "HB"):
        return "BUF"
    return base


def read_def(path):
    places = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def read_patch(path):
    registers, cells, leaves = [], [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                registers.append((fields[1], fields[2], fields[3], fields[5].split()))
            elif fields[0] == "cell":
                cells.append((fields[1], fields[2], dict(item.split("=", 1) for item in fields[3].split())))
            elif fields[0] == "leaf":
                leaves.append((fields[1], fields[3], fields[4]))
    return registers, cells, leaves


def output_pin(master, pins):
    for pin in ("Y", "QN", "Q", "H", "L"):
        if pin in pins:
            return pin
    raise SystemExit(f"spare_dry_run: no output pin known for {master}")


# the cells of the cones that the base already computes, found as the patch stage finds them
def shared_cells(cells, leaves, base):
    net_of = {net: f"{name}/{pin}" for net, name, pin in leaves}
    by_key = {}
    driven = {}
    for name, cell, pins in base.instances:
        name = plain_name(name)
        pins = {pin: plain_name(net) for pin, net in pins.items() if net is not None}
        if not pins:
            continue
        out = output_pin(cell, pins) if any(p in pins for p in ("Y", "QN", "Q", "H", "L")) else None
        if out is None:
            continue
        driven[pins[out]] = f"{name}/{out}"
    for name, cell, pins in base.instances:
        pins = {pin: plain_name(net) for pin, net in pins.items() if net is not None}
        out = next((p for p in ("Y", "QN", "Q", "H", "L") if p in pins), None)
        if out is None:
            continue
        inputs = tuple(sorted((pin, driven.get(net, net)) for pin, net in pins.items() if pin != out))
        function = function_of(cell)
        if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$", function):
            inputs = tuple(sorted(source for pin, source in inputs))
        by_key.setdefault((function, inputs), f"{plain_name(name)}/{out}")
    shared = set()
    pending = list(cells)
    while pending:
        waiting = []
        for name, master, pins in pending:
            out = output_pin(master, pins)
            inputs = [(pin, net_of.get(net)) for pin, net in pins.items() if pin != out]
            if any(source is None for pin, source in inputs):
                waiting.append((name, master, pins))
                continue
            function = function_of(master)
            key = tuple(sorted(inputs))
            if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$", function):
                key = tuple(sorted(source for pin, source in inputs))
            found = by_key.get((function, key))
            if found is not None:
                shared.add(name)
                net_of[pins[out]] = found
            else:
                net_of[pins[out]] = f"{name}/{out}"
        if len(waiting) == len(pending):
            raise SystemExit(f"spare_dry_run: {len(waiting)} cone cells have inputs that nothing drives")
        pending = waiting
    return shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="the cones of the change, as the cone finder writes them")
    parser.add_argument("base", help="the synthesized netlist before the change")
    parser.add_argument("layout", help="placed DEF with the spares")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, required=True, help="um, along x and y")
    parser.add_argument("--isolate-loads", type=int, default=3)
    parser.add_argument("--repair-cells", type=int, default=4)
    args = parser.parse_args()

    registers, cells, leaves = read_patch(args.patch)
    places = read_def(args.layout)
    shared = shared_cells(cells, leaves, read_netlist(args.base))
    copied = [cell for cell in cells if cell[0] not in shared]

    # where each cell of the change sits: its own place in this layout, which holds the changed logic,
    # or else the mean of the places of the cells on its nets
    net_places = collections.defaultdict(list)
    for name, master, pins in cells:
        if name in places:
            for net in pins.values():
                net_places[net].append(places[name][1:])
    leaf_place = {}
    for net, name, pin in leaves:
        if name in places:
            leaf_place[net] = places[name][1:]
            net_places[net].append(places[name][1:])

    def place_of(name, pins):
        if name in places:
            return places[name][1:]
        points = [point for net in pins.values() for point in net_places.get(net, [])]
        if not points:
            raise SystemExit(f"spare_dry_run: no place for {name}")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    needs = []
    for name, master, pins in copied:
        needs.append(("copied", function_of(master), name, place_of(name, pins)))
    loads = collections.Counter()
    for name, master, pins in copied:
        out = output_pin(master, pins)
        for pin, net in pins.items():
            if pin != out and net in leaf_place:
                loads[net] += 1
    for net, count in sorted(loads.items()):
        if count >= args.isolate_loads:
            needs.append(("isolating buffer", "BUF", net, leaf_place[net]))
    new = [register for register in registers if register[2] == "new"]
    for name, master, kind, pins in new:
        if name not in places:
            raise SystemExit(f"spare_dry_run: the new register {name} is not in the layout")
        needs.append(("flop", "SDFH", name, places[name][1:]))
    changed = [register for register in registers if register[2] == "changed"]
    for k in range(args.repair_cells):
        name = changed[k % len(changed)][0]
        needs.append(("repair", "BUF", name, places[name][1:]))

    spares = []
    for name, (master, x, y) in places.items():
        if name.startswith(args.prefix):
            spares.append([name, function_of(master), x, y, False])

    def near(point, function):
        return [spare for spare in spares if not spare[4] and spare[1] == function
                and abs(spare[2] - point[0]) + abs(spare[3] - point[1]) <= args.reach]

    # cells with the fewest choices take their spares first, and each takes the nearest free one
    def choices(need):
        return sum(len(near(need[3], option)) for option in STANDS_FOR.get(need[1], []) if isinstance(option, str))

    results = []
    for need in sorted(needs, key=lambda need: (choices(need), need[2])):
        kind, function, name, point = need
        taken = None
        for option in STANDS_FOR.get(function, []):
            parts = (option,) if isinstance(option, str) else option
            picked = []
            for part in parts:
                free = [spare for spare in near(point, part) if spare not in picked]
                if not free:
                    break
                picked.append(min(free, key=lambda spare: abs(spare[2] - point[0]) + abs(spare[3] - point[1])))
            if len(picked) == len(parts):
                for spare in picked:
                    spare[4] = True
                taken = (option, picked)
                break
        results.append((kind, function, name, point, taken))

    print(f"spare_dry_run: {len(cells)} cells in the cones, {len(shared)} of them already in the base, "
          f"{len(copied)} copied")
    print(f"spare_dry_run: {len(new)} new flops, {len(needs) - len(copied) - len(new) - args.repair_cells} "
          f"isolating buffers, {args.repair_cells} repair cells; {len(spares)} spares within {args.reach:.0f} um "
          f"taken as reach")
    table = collections.OrderedDict()
    for kind, function, name, point, taken in results:
        row = table.setdefault((kind, function), [0, 0, 0])
        row[0] += 1
        if taken is not None:
            row[1 if isinstance(taken[0], str) else 2] += 1
    print(f"{'need':<18} {'function':<8} {'cells':>5} {'one spare':>9} {'two':>5} {'none':>5}")
    totals = [0, 0, 0]
    for (kind, function), (count, single, pair) in sorted(table.items()):
        print(f"{kind:<18} {function:<8} {count:5d} {single:9d} {pair:5d} {count - single - pair:5d}")
        totals = [totals[0] + count, totals[1] + single, totals[2] + pair]
    print(f"{'all':<18} {'':<8} {totals[0]:5d} {totals[1]:9d} {totals[2]:5d} {totals[0] - totals[1] - totals[2]:5d}")
    used = collections.Counter(spare[1] for spare in spares if spare[4])
    print("spare_dry_run: spares taken, " + ", ".join(f"{function} {count}" for function, count in sorted(used.items())))
    missed = collections.Counter(function for kind, function, name, point, taken in results if taken is None)
    print("spare_dry_run: cells without a spare, " +
          (", ".join(f"{function} {count}" for function, count in sorted(missed.items())) or "none"))
    print(f"spare_dry_run: {totals[1] + totals[2]} of {totals[0]} cells of the change covered, "
          f"{totals[1]} by one spare and {totals[2]} by two")


if __name__ == "__main__":
    main()
