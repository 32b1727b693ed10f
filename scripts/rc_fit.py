#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

import numpy

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
KIT_METALS = ["M1", "M8", "M9"]
KIT_CUTS = ["V7", "V8"]
LIMIT_PCT = 5.0


def fail(message):
    print(f"rc_fit: FAIL, {message}")
    sys.exit(1)


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name, layer = words[1], None
                    vias[name] = [None, 0]
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] == "RECT" and layer and re.fullmatch(r"V\d", layer):
                    vias[name] = [layer, vias[name][1] + 1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {name: tuple(value) for name, value in vias.items() if value[0]}


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        cut = None
        count = 0
        if "LAYERS" in words:
            cut = words[words.index("LAYERS") + 2]
            count = 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                count = int(words[index + 1]) * int(words[index + 2])
        else:
            for index, word in enumerate(words):
                if word == "RECT" and re.fullmatch(r"V\d", words[index + 1]):
                    cut = words[index + 1]
                    count += 1
        if cut:
            vias[name] = (cut, count)
    return vias


def read_def(path, lefs):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = lef_vias(lefs)
    vias.update(def_vias(text))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    unknown = set()
    for entry in section.group(1).split(" ;\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = {"name": words[1], "use": "SIGNAL", "ndr": False,
               "length": dict.fromkeys(METALS + KIT_METALS, 0.0), "vias": dict.fromkeys(CUTS + KIT_CUTS, 0.0)}
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "USE":
                    net["use"] = words[index + 2]
                elif key == "NONDEFAULTRULE":
                    net["ndr"] = True
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 2]
                    last = None
                    index += 3
                    continue
                index += 2
                continue
            if word == "NEW":
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "RECT":
                # patches, which extraction leaves out
                index += 7
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                close = words.index(")", index)
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in net["length"]:
                    net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            if layer and last is not None and word not in ("MASK", "TAPER", "STYLE", "TAPERRULE", "VIRTUAL"):
                if word in vias:
                    cut, count = vias[word]
                    if cut in net["vias"]:
                        net["vias"][cut] += 1.0 / count
                elif not re.fullmatch(r"[-\d.]+", word):
                    unknown.add(word)
            index += 1
        nets[net["name"]] = net
    if unknown:
        fail(f"unknown via or keyword in {path}: {' '.join(sorted(unknown)[:5])}")
    return nets


def read_spef(path):
    names = {}
    totals = {}
    scale_c = {"PF": 1000.0, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = None
    with open(path) as spef:
        net = None
        section = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * scale_c[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * scale_r[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                net = names.get(name[1:], name) if name.startswith("*") else name
                totals[net] = [float(words[2]) * c_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif line.startswith("*") and net is None and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key[1:]] = value.strip()
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"no units in {path}")
    return totals


def lef_layers(paths):
    """direction and track pitch of each routing layer, pitch in um"""
    layers = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    name = words[1]
                elif name and words[0] == "DIRECTION":
                    layers.setdefault(name, {})["direction"] = words[1]
                elif name and words[0] == "PITCH" and "pitch" not in layers.get(name, {}):
                    layers.setdefault(name, {})["pitch"] = max(float(word) for word in words[1:]
                                                               if re.fullmatch(r"[\d.]+", word))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return layers


def track_shapes(path, lefs):
    """every wire along its layer's direction, as layer, track, low, high, half width and kind, in DEF units"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = {name: value for name, value in lef_layers(lefs).items() if name in METALS}
    widths = {name: float(width) * units / 2 for name, width in
              re.findall(r"^LAYER (M\d)\s.*?^\s*WIDTH ([\d.]+)", open(lefs[0]).read(), re.S | re.M)}
    shapes = []

    def add(layer, points, half, kind):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            horizontal = layers[layer]["direction"] == "HORIZONTAL"
            if horizontal and y0 == y1 and x0 != x1:
                shapes.append((layer, y0, min(x0, x1), max(x0, x1), half, kind))
            elif not horizontal and x0 == x1 and y0 != y1:
                shapes.append((layer, x0, min(y0, y1), max(y0, y1), half, kind))

    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not found:
            fail(f"no {section} section in {path}")
        for entry in found.group(1).split(" ;\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            kind = "power" if special else "signal"
            if "USE" in words and words[words.index("USE") + 1] in ("CLOCK", "POWER", "GROUND") and not special:
                kind = "other"
            if "NONDEFAULTRULE" in words:
                kind = "other"
            layer = None
            half = 0.0
            points = []
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    if layer in layers and points:
                        add(layer, points, half, kind)
                    layer, points = words[index + 1], []
                    half = float(words[index + 2]) / 2 if special else widths.get(layer, 0.0)
                    index += 3 if special else 2
                    continue
                if word == "(" and layer:
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    index = words.index(")", index) + 1
                    continue
                if word == "RECT":
                    index += 7
                    continue
                index += 1
            if layer in layers and points:
                add(layer, points, half, kind)
    return shapes, layers, units


def neighbour_shares(path, lefs):
    """share of each layer's signal wire with another shape on a track beside it"""
    shapes, layers, units = track_shapes(path, lefs)
    result = {}
    for layer in METALS:
        pitch = layers[layer]["pitch"] * units
        on_layer = [shape for shape in shapes if shape[0] == layer]
        tracks = {}
        for _, track, low, high, half, _ in on_layer:
            tracks.setdefault(track, []).append((low, high, half))
        coordinates = sorted(tracks)
        widest = max((half for _, _, _, _, half, _ in on_layer), default=0.0)
        covered = total = 0.0
        for _, track, low, high, half, kind in on_layer:
            if kind != "signal":
                continue
            total += 2 * (high - low)
            first = bisect.bisect_left(coordinates, track - pitch - widest)
            last = bisect.bisect_right(coordinates, track + pitch + widest)
            for side in (-1, 1):
                spans = []
                for other in coordinates[first:last]:
                    distance = (other - track) * side
                    if distance <= 0:
                        continue
                    for other_low, other_high, other_half in tracks[other]:
                        # edge to edge no further than one free track
                        if distance - other_half - half <= pitch - 2 * half + 1 and other_low < high and low < other_high:
                            spans.append((max(low, other_low), min(high, other_high)))
                end = low
                for start, stop in sorted(spans):
                    start = max(start, end)
                    if stop > start:
                        covered += stop - start
                        end = stop
        result[layer] = covered / total if total else 0.0
    return result


def solve(rows, values, weights):
    matrix = numpy.array(rows) * weights[:, None]
    target = numpy.array(values) * weights
    solution, residual, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"the fit is underdetermined (rank {rank} of {matrix.shape[1]})")
    # standard error of each coefficient
    dof = max(1, matrix.shape[0] - matrix.shape[1])
    sigma2 = float(numpy.sum((matrix @ solution - target) ** 2)) / dof
    covariance = sigma2 * numpy.linalg.inv(matrix.T @ matrix)
    return solution, numpy.sqrt(numpy.diag(covariance))


def fit_nets(nets):
    """per-layer R and C of a group of nets, with their errors, wire lengths and via counts"""
    lengths = numpy.array([[net["length"][layer] for layer in METALS] for net, _ in nets])
    cuts = numpy.array([[net["vias"][cut] for cut in CUTS] for net, _ in nets])
    capacitance = numpy.array([total[0] for _, total in nets])
    resistance = numpy.array([total[1] for _, total in nets])
    used = lengths.sum(axis=0)
    # variance of a net's total grows with its length, so each net weighs by the inverse
    weights = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    c_fit, c_error = solve(lengths, capacitance, weights)
    r_fit, r_error = solve(numpy.hstack([lengths, cuts]), resistance, weights)
    layers = {}
    for index, layer in enumerate(METALS):
        layers[layer] = {"r": r_fit[index], "r_error": r_error[index], "c": c_fit[index],
                         "c_error": c_error[index], "length": used[index]}
    for index, cut in enumerate(CUTS):
        column = len(METALS) + index
        layers[cut] = {"via": r_fit[column], "via_error": r_error[column], "count": float(cuts[:, index].sum())}
    return {"nets": len(nets), "layers": layers, "lengths": lengths, "cuts": cuts,
            "extracted": {"c": float(capacitance.sum()), "r": float(resistance.sum())}}


def fit(layouts, lefs):
    signal = []
    clock = []
    for def_path, spef_path in layouts:
        nets = read_def(def_path, lefs)
        totals = read_spef(spef_path)
        unmatched = 0
        for name, net in nets.items():
            wire = sum(net["length"][layer] for layer in METALS)
            if net["use"] in ("POWER", "GROUND") or wire <= 0:
                continue
            if name not in totals:
                unmatched += 1
                continue
            (clock if net["use"] == "CLOCK" or net["ndr"] else signal).append((net, totals[name]))
        if unmatched:
            fail(f"{unmatched} routed nets of {def_path} have no parasitics in {spef_path}")
    for kind, nets in (("signal", signal), ("clock", clock)):
        if len(nets) < 10 * (len(METALS) + len(CUTS)):
            fail(f"only {len(nets)} {kind} nets to fit")
        lengths = numpy.array([[net["length"][layer] for layer in METALS] for net, _ in nets]).sum(axis=0)
        for layer, length in zip(METALS, lengths):
            if length <= 0:
                fail(f"no {kind} wire on {layer} to fit")
        vias = numpy.array([[net["vias"][cut] for cut in CUTS] for net, _ in nets]).sum(axis=0)
        for cut, count in zip(CUTS, vias):
            if count <= 0:
                fail(f"no {kind} via on {cut} to fit")

    result = fit_nets(signal)
    result["clock"] = fit_nets(clock)
    result["usage"] = {kind: {layer: part["layers"][layer]["length"] for layer in METALS}
                       for kind, part in (("signal", result), ("clock", result["clock"]))}
    result["m1"] = sum(net["length"]["M1"] for net, _ in signal)
    return result


def centre(values):
    """the value whose largest relative distance to any of the values is least"""
    low, high = min(values), max(values)
    return 2.0 * low * high / (low + high)


def fit_each(layouts, lefs):
    return [fit([layout], lefs) for layout in layouts]


def combine(results):
    """one result whose per-layer values sit at the centre of each layout's own fit"""
    merged = {"nets": sum(result["nets"] for result in results), "m1": sum(result["m1"] for result in results),
              "layers": {}, "clock": {"nets": sum(result["clock"]["nets"] for result in results), "layers": {}},
              "usage": {kind: {layer: sum(result["usage"][kind][layer] for result in results) for layer in METALS}
                        for kind in ("signal", "clock")}}
    for source, target in ((lambda result: result, merged), (lambda result: result["clock"], merged["clock"])):
        for layer in METALS:
            parts = [source(result)["layers"][layer] for result in results]
            target["layers"][layer] = {
                "r": centre([part["r"] for part in parts]), "c": centre([part["c"] for part in parts]),
                "r_error": max(part["r_error"] / part["r"] for part in parts),
                "c_error": max(part["c_error"] / part["c"] for part in parts),
                "length": sum(part["length"] for part in parts)}
            target["layers"][layer]["r_error"] *= target["layers"][layer]["r"]
            target["layers"][layer]["c_error"] *= target["layers"][layer]["c"]
        for cut in CUTS:
            parts = [source(result)["layers"][cut] for result in results]
            value = centre([part["via"] for part in parts])
            target["layers"][cut] = {"via": value, "via_error": value * max(part["via_error"] / part["via"] for part in parts),
                                     "count": sum(part["count"] for part in parts)}
    return merged


def kit_values(rules, set_rc):
    values = {}
    text = open(rules).read()
    for layer in KIT_METALS:
        number = layer[1:]
        match = re.search(rf"^Metal {number} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)", text, re.M)
        if not match:
            fail(f"no resistance of {layer} in {rules}")
        values[layer] = float(match.group(1)) * 1000.0
    text = open(set_rc).read()
    for cut in KIT_CUTS:
        match = re.search(rf"^set_layer_rc -via {cut} -resistance (\S+)", text, re.M)
        if not match:
            fail(f"no resistance of {cut} in {set_rc}")
        values[cut] = float(match.group(1)) * 1000.0
    return values


def usage_mean(result, usage):
    total = sum(usage.values())
    if total <= 0:
        fail("no wire to average")
    r = sum(result["layers"][layer]["r"] * length for layer, length in usage.items()) / total
    c = sum(result["layers"][layer]["c"] * length for layer, length in usage.items()) / total
    return r, c


def clock_rows(result):
    rows = []
    for layer in METALS:
        value = result["clock"]["layers"][layer]
        rows.append([f"{layer}_clock", "clock", f"{value['r']:.3f}", f"{value['c']:.4f}", "", "fit clock nets",
                     f"{value['length']:.0f}", f"{100 * value['r_error'] / value['r']:.2f}",
                     f"{100 * value['c_error'] / value['c']:.2f}"])
    return rows


def write_table(args):
    if args.combine == "centre" and len(args.layout) > 1:
        result = combine(fit_each(args.layout, args.lef))
        method = f"each fitted alone and every value set at the centre of the {len(args.layout)} fits"
    else:
        result = fit(args.layout, args.lef)
        method = "one layout" if len(args.layout) == 1 else f"{len(args.layout)} layouts fitted together"
    header = ["layer", "kind", "resistance_ohm_per_um", "capacitance_ff_per_um", "via_resistance_ohm", "source",
              "length_um_or_vias", "r_error_pct", "c_error_pct"]
    clock_note = (f"# clock rows from the OpenRCX extraction of {args.run}, {result['clock']['nets']} clock nets, "
                  f"{method}, each layer's R and C of the clock nets alone\n")
    if args.part == "clock":
        # the other rows stay as they are
        with open(args.output) as handle:
            lines = handle.readlines()
        comments = [line for line in lines if line.startswith("#") and not line.startswith("# clock rows ")]
        table = list(csv.reader(line for line in lines if not line.startswith("#")))
        if not table or table[0] != header:
            fail(f"{args.output} has no table header")
        rows = [row for row in table[1:] if row and row[1] != "clock"] + clock_rows(result)
        with open(args.output, "w", newline="") as handle:
            handle.writelines(comments)
            handle.write(clock_note)
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        print(f"rc_fit: clock rows of {args.output} written from {result['clock']['nets']} clock nets")
        return

    kit = kit_values(args.rules, args.set_rc)
    rows = []
    for layer in METALS:
        value = result["layers"][layer]
        rows.append([layer, "routing", f"{value['r']:.3f}", f"{value['c']:.4f}", "", "fit",
                     f"{value['length']:.0f}", f"{100 * value['r_error'] / value['r']:.2f}",
                     f"{100 * value['c_error'] / value['c']:.2f}"])
    for cut in CUTS:
        value = result["layers"][cut]
        rows.append([cut, "cut", "", "", f"{value['via']:.3f}", "fit", f"{value['count']:.0f}",
                     f"{100 * value['via_error'] / value['via']:.2f}", ""])
    # the router starts on M2, so M1 holds pins alone and takes M2's capacitance, at the same width and pitch
    if result["m1"] > 0:
        fail(f"{result['m1']:.1f} um of signal wire on M1, which the table does not fit")
    for layer in KIT_METALS:
        capacitance = f"{result['layers']['M2']['c']:.4f}" if layer == "M1" else ""
        source = "kit rules (C as M2)" if layer == "M1" else "kit rules"
        rows.append([layer, "routing", f"{kit[layer]:.3f}", capacitance, "", source, "0", "", ""])
    for cut in KIT_CUTS:
        rows.append([cut, "cut", "", "", f"{kit[cut]:.3f}", "kit setRC", "", "", ""])
    for kind in ("signal", "clock"):
        r, c = usage_mean(result, result["usage"][kind])
        rows.append([kind, "mean", f"{r:.3f}", f"{c:.4f}", "", f"{kind} net usage",
                     f"{sum(result['usage'][kind].values()):.0f}", "", ""])
    clocks = clock_rows(result)
    if args.part == "signal":
        # the clock rows and their note stay as they are
        with open(args.output) as handle:
            lines = handle.readlines()
        clock_note = "".join(line for line in lines if line.startswith("# clock rows "))
        table = list(csv.reader(line for line in lines if not line.startswith("#")))
        if not table or table[0] != header:
            fail(f"{args.output} has no table header")
        clocks = [row for row in table[1:] if row and row[1] == "clock"]
        if not clock_note or len(clocks) != len(METALS):
            fail(f"{args.output} has no clock rows to keep")
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# generated by scripts/rc_fit.py from the OpenRCX extraction of {args.run}, "
                     f"{result['nets']} signal nets, {method}; do not edit\n")
        handle.write(clock_note)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows + clocks)
    print(f"rc_fit: {args.output} written from {result['nets']} signal nets and {result['clock']['nets']} clock nets "
          f"in {len(args.layout)} layouts")


def read_table(path):
    table = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        table[row["layer"]] = row
    return table


def number(row, key, path, layer):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no {key} for {layer}")


def compare(name, quantity, flow, fitted, error, length, misses):
    diff = 100.0 * (flow - fitted) / fitted
    print(f"{name:9} {quantity:14} {flow:10.4f} {fitted:10.4f} {100 * error / fitted:7.2f}% {diff:+7.2f}% "
          f"{length:10.0f}")
    if abs(diff) > LIMIT_PCT:
        misses.append(f"{name} {quantity} {diff:+.1f}%")


def check(args):
    table = read_table(args.table)
    clock_layers = [f"{layer}_clock" for layer in METALS]
    for name in METALS + CUTS + KIT_METALS + KIT_CUTS + clock_layers:
        if name not in table:
            fail(f"{args.table} has no row for {name}")
    if len(args.layout) != 1:
        fail("the check takes one layout")
    result = fit(args.layout, args.lef)
    misses = []
    print(f"rc_fit: {result['nets']} signal nets and {result['clock']['nets']} clock nets of {args.layout[0][0]} "
          f"fitted against {args.table}")
    if result["m1"] > 0:
        misses.append(f"M1 carries {result['m1']:.1f} um of signal wire, not fitted")
    else:
        print("rc_fit: M1 not compared, it carries no signal wire in this layout")
    print(f"{'layer':9} {'quantity':14} {'table':>10} {'extracted':>10} {'error':>8} {'diff':>8} {'wire um/vias':>12}")
    # The target holds the signal layers. The clock rows price only the clock nets at global route, where
    # global-route slack judges them, so a clock row outside the target is printed and not counted.
    clock_misses = []
    for nets, names, found in ((result, METALS, misses), (result["clock"], clock_layers, clock_misses)):
        for layer, name in zip(METALS, names):
            fitted = nets["layers"][layer]
            for key, label, unit, error in (("resistance_ohm_per_um", "R ohm/um", "r", "r_error"),
                                            ("capacitance_ff_per_um", "C fF/um", "c", "c_error")):
                compare(name, label, number(table[name], key, args.table, name), fitted[unit],
                        fitted[error], fitted["length"], found)
        if nets is result:
            for cut in CUTS:
                fitted = result["layers"][cut]
                compare(cut, "R ohm/via", number(table[cut], "via_resistance_ohm", args.table, cut),
                        fitted["via"], fitted["via_error"], fitted["count"], misses)

    # totals of each kind with the table's values on this layout's wires
    for kind, nets, names in (("signal", result, METALS), ("clock", result["clock"], clock_layers)):
        c_table = numpy.array([number(table[name], "capacitance_ff_per_um", args.table, name) for name in names])
        r_table = numpy.array([number(table[name], "resistance_ohm_per_um", args.table, name) for name in names]
                              + [number(table[cut], "via_resistance_ohm", args.table, cut) for cut in CUTS])
        c_total = float((nets["lengths"] @ c_table).sum())
        r_total = float((numpy.hstack([nets["lengths"], nets["cuts"]]) @ r_table).sum())
        for label, estimate, extracted in ((f"{kind} total C fF", c_total, nets["extracted"]["c"]),
                                           (f"{kind} total R ohm", r_total, nets["extracted"]["r"])):
            diff = 100.0 * (estimate - extracted) / extracted
            print(f"{label:24} {estimate:10.4g} {extracted:10.4g} {'':8} {diff:+7.2f}%")
            if abs(diff) > LIMIT_PCT:
                (misses if kind == "signal" else clock_misses).append(f"{label} {diff:+.1f}%")
    if clock_misses:
        print(f"rc_fit: clock rows outside {LIMIT_PCT:.0f}%, not counted: {', '.join(clock_misses)}")
    if misses:
        print(f"rc_fit: FAIL, {len(misses)} figures outside {LIMIT_PCT:.0f}%: {', '.join(misses)}")
        sys.exit(1)
    print(f"rc_fit: PASS, every signal layer within {LIMIT_PCT:.0f}% of extraction")


def spread(args):
    names = [name for name, _, _ in args.build]
    if len(set(names)) != len(names):
        fail("two builds have the same name")
    results = fit_each([(def_path, spef_path) for _, def_path, spef_path in args.build], args.lef)
    tables = [(label, read_table(path), path) for label, path in (args.table or [])]
    rows = [(layer, "R ohm/um", "r") for layer in METALS] + [(layer, "C fF/um", "c") for layer in METALS] \
        + [(cut, "R ohm/via", "via") for cut in CUTS]
    columns = {"r": "resistance_ohm_per_um", "c": "capacitance_ff_per_um", "via": "via_resistance_ohm"}
    width = max(10, *(len(name) + 1 for name in names))

    print(f"rc_fit: {len(results)} layouts fitted alone, signal nets " + ", ".join(
        f"{name} {result['nets']}" for name, result in zip(names, results)))
    print(f"{'layer':6} {'quantity':10} " + "".join(f"{name:>{width}}" for name in names)
          + f"{'spread':>9} {'centre':>10}")
    for layer, label, key in rows:
        values = [result["layers"][layer][key] for result in results]
        print(f"{layer:6} {label:10} " + "".join(f"{value:{width}.4f}" for value in values)
              + f"{100 * (max(values) / min(values) - 1):8.2f}% {centre(values):10.4f}")

    print(f"{'layer':6} {'signal um':10} " + "".join(f"{name:>{width}}" for name in names))
    for layer in METALS:
        print(f"{layer:6} {'':10} " + "".join(
            f"{result['layers'][layer]['length']:{width}.0f}" for result in results))
    if args.neighbours:
        shares = [neighbour_shares(def_path, args.lef) for _, def_path, _ in args.build]
        print(f"{'layer':6} {'beside %':10} " + "".join(f"{name:>{width}}" for name in names))
        for layer in METALS:
            print(f"{layer:6} {'':10} " + "".join(f"{100 * share[layer]:{width - 1}.1f}%" for share in shares))
    print(f"{'M7':6} {'share':10} " + "".join(
        f"{100 * result['layers']['M7']['length'] / sum(result['layers'][layer]['length'] for layer in METALS):{width - 1}.2f}%"
        for result in results))

    # each table against each layout's own fit, as rc-layers-final compares them
    for label, table, path in tables:
        print(f"rc_fit: table {label} ({path}), table less fit over fit")
        print(f"{'layer':6} {'quantity':10} {'table':>10} " + "".join(f"{name:>{width}}" for name in names)
              + f"{'worst':>9}")
        misses = []
        for layer, quantity, key in rows:
            value = number(table.get(layer, {}), columns[key], path, layer)
            diffs = [100.0 * (value - result["layers"][layer][key]) / result["layers"][layer][key] for result in results]
            worst = max(diffs, key=abs)
            print(f"{layer:6} {quantity:10} {value:10.4f} " + "".join(f"{diff:+{width - 1}.2f}%" for diff in diffs)
                  + f"{worst:+8.2f}%")
            misses += [f"{layer} {quantity} {diff:+.1f}% on {name}" for name, diff in zip(names, diffs)
                       if abs(diff) > LIMIT_PCT]
        if misses:
            print(f"rc_fit: table {label} outside {LIMIT_PCT:.0f}% on {len(misses)}: {', '.join(misses)}")
        else:
            print(f"rc_fit: table {label} within {LIMIT_PCT:.0f}% of every layout's fit")


def main():
    parser = argparse.ArgumentParser(description="per-layer wire RC fitted to an OpenRCX extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("table", "check"):
        command = commands.add_parser(name)
        command.add_argument("--layout", nargs=2, action="append", required=True, metavar=("DEF", "SPEF"))
        command.add_argument("--lef", nargs="+", required=True)
    commands.choices["table"].add_argument("--rules", required=True)
    commands.choices["table"].add_argument("--set-rc", required=True)
    commands.choices["table"].add_argument("--run", required=True)
    commands.choices["table"].add_argument("--output", required=True)
    commands.choices["table"].add_argument("--part", choices=("all", "clock", "signal"), default="all",
                                           help="clock or signal: replace those rows of the table and keep the others")
    commands.choices["check"].add_argument("--table", required=True)
    commands.choices["table"].add_argument("--combine", choices=("pool", "centre"), default="pool",
                                           help="centre: fit each layout alone and take the centre of the fits")
    command = commands.add_parser("spread")
    command.add_argument("--build", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"))
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--table", nargs=2, action="append", metavar=("LABEL", "CSV"))
    command.add_argument("--neighbours", action="store_true",
                         help="also each layer's share of signal wire with another wire on a track beside it")
    args = parser.parse_args()
    try:
        {"table": write_table, "check": check, "spread": spread}[args.command](args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
