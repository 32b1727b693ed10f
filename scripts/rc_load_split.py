#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rc_fit  # noqa: E402

LAYERS = ["M1"] + rc_fit.METALS
CUTS = rc_fit.CUTS
MISS_PS = 25.0
SLACK_MATCH_PS = 0.01
REBUILD_PCT = 1.0
VARIANTS = ["estimate", "without_length", "without_per_um", "extracted_c", "extracted_rc"]


def fail(message):
    print(f"rc_load_split: FAIL, {message}")
    sys.exit(1)


def read_spef(path, wanted=None):
    """total, ground and coupling capacitance in fF and total resistance in ohm of each net"""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with opener(path, "rt") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = names.get(key[1:], key) if key.startswith("*") else key
                net = None
                section = None
                if wanted is None or name in wanted:
                    net = [float(words[2]) * c_unit, 0.0, 0.0, 0.0]
                    nets[name] = net
            elif net is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    net = None
                elif line.startswith("*"):
                    section = None
                elif section == "cap":
                    words = line.split()
                    if len(words) == 3:
                        net[1] += float(words[2]) * c_unit
                    elif len(words) == 4:
                        net[2] += float(words[3]) * c_unit
                elif section == "res":
                    words = line.split()
                    if len(words) == 4:
                        net[3] += float(words[3]) * r_unit
            elif line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif not nets and re.match(r"\*\d+ \S+$", line):
                key, value = line.split(None, 1)
                names[key[1:]] = value.strip()
    if c_unit is None or r_unit is None:
        fail(f"no units in {path}")
    return nets


def read_blocks(path):
    """header and each net's block of a SPEF, by net name"""
    with open(path) as handle:
        text = handle.read()
    first = text.find("\n*D_NET ")
    if first < 0:
        fail(f"no nets in {path}")
    header = text[:first + 1]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
    blocks = {}
    for block in text[first + 1:].split("\n*D_NET "):
        block = block if block.startswith("*D_NET ") else "*D_NET " + block
        key = block.split()[1]
        blocks[names.get(key[1:], key) if key.startswith("*") else key] = block.rstrip("\n") + "\n"
    return header, blocks


def scaled_block(block, capacitance, resistance):
    """a net's block with every capacitance and resistance times the given ratios"""
    lines = block.split("\n")
    words = lines[0].split()
    lines[0] = f"{words[0]} {words[1]} {float(words[2]) * capacitance:.6g}"
    section = None
    for index, line in enumerate(lines[1:], 1):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        words = line.split()
        if section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * capacitance:.6g}"
        elif section == "*RES" and len(words) == 4:
            words[-1] = f"{float(words[-1]) * resistance:.6g}"
        lines[index] = " ".join(words)
    return "\n".join(lines)


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"unreadable line in {path}: {line.strip()}")
            rows.append(fields)
    return rows


def read_loads(path):
    return {name: (kind, float(pin), float(wire)) for name, kind, pin, wire in read_rows(path, 4)}


def read_slack(path):
    slacks = {}
    for fields in read_rows(path, 2):
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path} gives no slack for {fields[0]}")
    return slacks


def read_segments(path, wanted):
    """global-route wire on each layer of each net, gcell center to gcell center, in dbu"""
    lengths = {}
    with gzip.open(path, "rt") as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = lengths.setdefault(words[0], dict.fromkeys(LAYERS, 0)) if words[0] in wanted else None
            elif len(words) == 6 and net is not None and words[2] == words[5] and words[2] in net:
                net[words[2]] += abs(int(words[0]) - int(words[3])) + abs(int(words[1]) - int(words[4]))
    return lengths


def length_factors(path):
    factors = dict.fromkeys(LAYERS, 1.0)
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if line.startswith("#") or fields[0] == "layer" or len(fields) != 4:
                continue
            if fields[0] in factors:
                factors[fields[0]] = float(fields[3])
    return factors


def via_capacitance(routed, extracted):
    """capacitance of a via of each cut, fitted with the layers over every routed signal net"""
    rows = []
    values = []
    for name, net in routed.items():
        if net["use"] in ("POWER", "GROUND", "CLOCK") or net["ndr"] or name not in extracted:
            continue
        if sum(net["length"][layer] for layer in rc_fit.METALS) <= 0:
            continue
        rows.append([net["length"][layer] for layer in rc_fit.METALS] + [net["vias"][cut] for cut in CUTS])
        values.append(extracted[name][0])
    rows = numpy.array(rows)
    weights = 1.0 / numpy.sqrt(rows[:, :len(rc_fit.METALS)].sum(axis=1) + rows[:, len(rc_fit.METALS):].sum(axis=1))
    solution, _ = rc_fit.solve(rows, values, weights)
    return dict(zip(CUTS, solution[len(rc_fit.METALS):])), dict(zip(rc_fit.METALS, solution[:len(rc_fit.METALS)]))


def mean(values):
    return float(numpy.mean(values)) if len(values) else float("nan")


def read_paths(split):
    paths = read_rows(os.path.join(split, "paths.tsv"), 5)
    shifts = {endpoint: float(estimate) - float(extracted) for endpoint, estimate, extracted, _, _ in paths}
    return paths, shifts, {endpoint for endpoint, shift in shifts.items() if abs(shift) > MISS_PS}


def split(args):
    for name in ["paths.tsv", "loads_estimate.tsv", "loads_extracted.tsv", "pins.tsv", "grid.tsv", "segments.txt.gz",
                 "estimate_paths.spef", "critical.tsv"] + [f"estimate_{probe}_ss.spef.gz" for probe in LAYERS + CUTS]:
        if not os.path.exists(os.path.join(args.split, name)):
            fail(f"no {name} in {args.split}")
    for path in args.layout + [args.table, args.lengths, args.stage_slack]:
        if not os.path.exists(path):
            fail(f"no {path}")

    # endpoints, their two slacks and their path nets
    paths, shifts, missed = read_paths(args.split)
    stage = read_slack(args.stage_slack)
    members = {}
    for endpoint, estimate_slack, _, estimate_nets, extracted_nets in paths:
        if endpoint not in stage:
            fail(f"{endpoint} is not in {args.stage_slack}")
        if abs(float(estimate_slack) - stage[endpoint]) > SLACK_MATCH_PS:
            fail(f"{endpoint} reads {estimate_slack} ps here and {stage[endpoint]:.3f} ps in {args.stage_slack}")
        for net in estimate_nets.split():
            members.setdefault(net, set()).add((endpoint, "estimate"))
        for net in extracted_nets.split():
            members.setdefault(net, set()).add((endpoint, "extracted"))
    wanted = set(members)

    # layer values as the estimate takes them
    table = rc_fit.read_table(args.table)
    capacitance = {layer: rc_fit.number(table[layer], "capacitance_ff_per_um", args.table, layer) for layer in LAYERS}
    resistance = {layer: rc_fit.number(table[layer], "resistance_ohm_per_um", args.table, layer) for layer in LAYERS}
    via_resistance = {cut: rc_fit.number(table[cut], "via_resistance_ohm", args.table, cut) for cut in CUTS}
    factors = length_factors(args.lengths)

    # estimate, probe by probe
    loads_estimate = read_loads(os.path.join(args.split, "loads_estimate.tsv"))
    loads_extracted = read_loads(os.path.join(args.split, "loads_extracted.tsv"))
    probes = {probe: read_spef(os.path.join(args.split, f"estimate_{probe}_ss.spef.gz")) for probe in LAYERS + CUTS}
    missing = [net for net in wanted if any(net not in probes[probe] for probe in probes) or net not in loads_estimate]
    if missing:
        fail(f"{len(missing)} path nets not in the estimate's probes, {missing[0]} first")
    header, blocks = read_blocks(os.path.join(args.split, "estimate_paths.spef"))
    stage_parasitics = read_spef(os.path.join(args.split, "estimate_paths.spef"))
    if set(blocks) != wanted:
        fail("the stage's estimate of the path nets does not hold exactly the path nets")
    # path nets that the estimate priced with the critical factor
    critical_path = os.path.join(args.split, "estimate_paths_critical.spef")
    if os.path.exists(critical_path):
        critical_header, critical_blocks = read_blocks(critical_path)
        if critical_header != header:
            fail(f"{critical_path} names the nets otherwise than the stage's estimate")
        blocks.update(critical_blocks)
        stage_parasitics.update(read_spef(critical_path))

    # routed layout and its extraction
    routed = rc_fit.read_def(args.layout[0], args.lef)
    extracted = read_spef(args.layout[1])
    missing = [net for net in wanted if net not in routed or net not in extracted or net not in loads_extracted]
    if missing:
        fail(f"{len(missing)} path nets not in the routed layout or its extraction, {missing[0]} first")
    cut_c, layer_c = via_capacitance(routed, extracted)

    with open(os.path.join(args.split, "grid.tsv")) as handle:
        grid = dict(line.split() for line in handle if line.strip())
    dbu = float(grid["dbu_per_um"])
    gcell = float(grid["gcell_dbu"]) / dbu
    segments = read_segments(os.path.join(args.split, "segments.txt.gz"), wanted)
    pins = {}
    for net, _, x, y in read_rows(os.path.join(args.split, "pins.tsv"), 4):
        pins.setdefault(net, []).append((float(x) / dbu, float(y) / dbu))

    # every signal net of the design, for the averages
    average = dict.fromkeys(("priced", "drawn", "table", "extracted", "coupling"), 0.0)
    for name, net in routed.items():
        if net["use"] in ("POWER", "GROUND", "CLOCK") or net["ndr"] or name not in extracted:
            continue
        if name not in probes["M2"] or sum(net["length"][layer] for layer in rc_fit.METALS) <= 0:
            continue
        average["priced"] += sum(capacitance[layer] * factors[layer] * probes[layer][name][0] for layer in LAYERS)
        average["drawn"] += sum(capacitance[layer] * factors[layer] * probes[layer][name][3] for layer in rc_fit.METALS)
        average["table"] += sum(capacitance[layer] * net["length"][layer] for layer in rc_fit.METALS)
        average["extracted"] += extracted[name][0]
        average["coupling"] += extracted[name][2]
        for layer in rc_fit.METALS:
            average.setdefault(layer, [0.0, 0.0])
            average[layer][0] += probes[layer][name][0]
            average[layer][1] += probes[layer][name][3]

    # each net's load split into terms
    # Length is taken as the estimate prices it, as its capacitance at 1 fF/um on the layer times the factor.
    # The drawn length, from resistance, shows how much of that is wire and how much the estimate's own scaling.
    critical = {net: (float(factor), float(per_um))
                for net, factor, per_um in read_rows(os.path.join(args.split, "critical.tsv"), 3)}
    rows = []
    rebuild = []
    for name in sorted(wanted):
        _, pin_estimate, wire_estimate = loads_estimate[name]
        _, pin_extracted, wire_extracted = loads_extracted[name]
        factor, per_um = critical.get(name, (1.0, 1.0))
        priced = {layer: probes[layer][name][0] for layer in LAYERS}
        drawn = {layer: probes[layer][name][3] for layer in LAYERS}
        estimate_vias = {cut: probes[cut][name][3] for cut in CUTS}
        net = routed[name]
        routed_length = {layer: net["length"].get(layer, 0.0) for layer in LAYERS}
        priced_wire = sum(capacitance[layer] * factors[layer] * priced[layer] for layer in LAYERS)
        if wire_estimate > 0.05:
            rebuild.append(100.0 * (factor * per_um * priced_wire - wire_estimate) / wire_estimate)
        length_term = {layer: capacitance[layer] * (factor * factors[layer] * priced[layer] - routed_length[layer])
                       for layer in rc_fit.METALS}
        drawn_term = sum(capacitance[layer] * (factor * factors[layer] * drawn[layer] - routed_length[layer])
                         for layer in rc_fit.METALS)
        table_on_routed = sum(capacitance[layer] * routed_length[layer] for layer in rc_fit.METALS)
        points = pins.get(name, [])
        hpwl = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) -
                min(y for _, y in points)) if points else 0.0
        on = members[name]
        rows.append({
            "net": name,
            "paths_estimate": len({endpoint for endpoint, side in on if side == "estimate"}),
            "paths_extracted": len({endpoint for endpoint, side in on if side == "extracted"}),
            "missed": int(any(endpoint in missed for endpoint, _ in on)),
            "pins": len(points),
            "hpwl_um": hpwl,
            "global_route_um": sum(segments.get(name, {}).values()) / dbu,
            "pin_wire_um": drawn["M1"],
            "drawn_um": factor * sum(factors[layer] * drawn[layer] for layer in rc_fit.METALS),
            "priced_um": factor * sum(factors[layer] * priced[layer] for layer in rc_fit.METALS),
            "routed_um": sum(routed_length[layer] for layer in rc_fit.METALS),
            **{f"priced_{layer}_um": factor * factors[layer] * priced[layer] for layer in rc_fit.METALS},
            **{f"routed_{layer}_um": routed_length[layer] for layer in rc_fit.METALS},
            **{f"drawn_{layer}_um": factor * factors[layer] * drawn[layer] for layer in rc_fit.METALS},
            "critical_factor": factor,
            "critical_per_um": per_um,
            "extracted_per_table": wire_extracted / table_on_routed if table_on_routed > 0 else 0.0,
            "pin_estimate_ff": pin_estimate,
            "pin_extracted_ff": pin_extracted,
            "wire_estimate_ff": wire_estimate,
            "wire_priced_ff": priced_wire,
            "wire_drawn_ff": sum(capacitance[layer] * factors[layer] * drawn[layer] for layer in rc_fit.METALS),
            "wire_table_ff": table_on_routed,
            "wire_extracted_ff": wire_extracted,
            "pin_term_ff": pin_estimate - pin_extracted,
            **{f"length_{layer}_ff": length_term[layer] for layer in rc_fit.METALS},
            "length_term_ff": sum(length_term.values()),
            "drawn_term_ff": drawn_term,
            "scaling_term_ff": sum(length_term.values()) - drawn_term,
            "per_um_term_ff": (per_um - 1.0) * factor * priced_wire + table_on_routed - wire_extracted,
            "load_term_ff": pin_estimate + wire_estimate - pin_extracted - wire_extracted,
            "vias_estimate": sum(estimate_vias.values()),
            "vias_routed": sum(net["vias"][cut] for cut in CUTS),
            "via_c_extracted_ff": sum(cut_c[cut] * net["vias"][cut] for cut in CUTS),
            "coupling_extracted_ff": extracted[name][2],
            "r_estimate_ohm": stage_parasitics[name][3],
            "r_extracted_ohm": extracted[name][3],
            "via_r_estimate_ohm": sum(via_resistance[cut] * estimate_vias[cut] for cut in CUTS),
            "via_r_routed_ohm": sum(via_resistance[cut] * net["vias"][cut] for cut in CUTS),
        })
    if not rows:
        fail("no path nets")
    if abs(mean(rebuild)) > REBUILD_PCT:
        fail(f"the probes rebuild the estimate's wire capacitance {mean(rebuild):+.2f}% off on average")

    columns = list(rows[0])
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/rc_load_split.py from {args.run}, {len(rows)} nets on the worst paths of "
                     f"{len(paths)} endpoints at ss, capacitance in fF\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[key]:.4f}" if isinstance(row[key], float) else str(row[key])
                                   for key in columns) + "\n")

    # the path nets with one term taken out of the stage's estimate at a time
    # A net's capacitances are all scaled by one ratio, so the estimate's spread along the net is kept.
    variants = {"estimate": lambda row: row["wire_estimate_ff"],
                "without_length": lambda row: row["wire_estimate_ff"] - row["length_term_ff"],
                "without_per_um": lambda row: row["wire_estimate_ff"] - row["per_um_term_ff"],
                "extracted_c": lambda row: row["wire_extracted_ff"]}
    for layer in rc_fit.METALS:
        variants[f"without_length_{layer}"] = lambda row, layer=layer: row["wire_estimate_ff"] - row[f"length_{layer}_ff"]
    folder = os.path.join(args.split, "variants")
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    clamped = 0
    for name, target in list(variants.items()) + [("extracted_rc", None)]:
        with open(os.path.join(folder, f"{name}.spef"), "w") as handle:
            handle.write(header)
            for row in rows:
                spef_c, _, _, spef_r = stage_parasitics[row["net"]]
                if target is None:
                    ratio_c = row["wire_extracted_ff"] / spef_c if spef_c > 0 else 1.0
                    ratio_r = row["r_extracted_ohm"] / spef_r if spef_r > 0 else 1.0
                else:
                    wire = target(row)
                    if wire < 0:
                        clamped += 1
                        wire = 0.0
                    ratio_c = wire / spef_c if spef_c > 0 else 1.0
                    ratio_r = 1.0
                handle.write(scaled_block(blocks[row["net"]], ratio_c, ratio_r))
    print(f"rc_load_split: {len(variants) + 1} variants of {len(rows)} path nets in {folder}, {clamped} net loads held at 0")

    worst = max(rows, key=lambda row: row["load_term_ff"])
    groups = [("all path nets", rows), ("on missed paths", [row for row in rows if row["missed"]])]
    print(f"rc_load_split: {len(rows)} path nets of {len(paths)} endpoints, {len(groups[1][1])} of them on the "
          f"{len(missed)} endpoints beyond {MISS_PS:.0f} ps; estimate rebuilt within {mean(rebuild):+.2f}% on average")
    print(f"rc_load_split: largest excess on {worst['net']}, {worst['pin_estimate_ff'] + worst['wire_estimate_ff']:.2f} "
          f"fF estimated against {worst['pin_extracted_ff'] + worst['wire_extracted_ff']:.2f} fF extracted")
    print(f"{'net figures (means)':40}" + "".join(f" {label:>16}" for label, _ in groups))
    figures = [("pins", "pins"), ("half perimeter um", "hpwl_um"), ("global route um, gcell centers", "global_route_um"),
               ("(e) estimate's wire to the pins um, drawn", "pin_wire_um"),
               ("estimate um, drawn, factored", "drawn_um"), ("estimate um, as priced", "priced_um"),
               ("routed um", "routed_um"),
               ("(d) vias, estimate", "vias_estimate"), ("(d) vias, routed", "vias_routed"),
               ("(d) via C in extraction fF", "via_c_extracted_ff"),
               ("(d) via R estimate ohm", "via_r_estimate_ohm"), ("(d) via R routed ohm", "via_r_routed_ohm"),
               ("R estimate ohm", "r_estimate_ohm"), ("R extracted ohm", "r_extracted_ohm"),
               ("coupling in extraction fF", "coupling_extracted_ff"), ("wire extracted fF", "wire_extracted_ff")]
    for label, key in figures:
        print(f"{label:40}" + "".join(f" {mean([row[key] for row in members]):16.3f}" for _, members in groups))
    short = [row for row in rows if row["global_route_um"] <= 2 * gcell]
    print(f"(e) {len(short)} path nets within two gcells ({2 * gcell:.2f} um) of global route: global route "
          f"{mean([row['global_route_um'] for row in short]):.2f} um, estimate {mean([row['drawn_um'] for row in short]):.2f} "
          f"um drawn and {mean([row['priced_um'] for row in short]):.2f} um as priced, routed "
          f"{mean([row['routed_um'] for row in short]):.2f} um, half perimeter {mean([row['hpwl_um'] for row in short]):.2f} "
          f"um, load {mean([row['load_term_ff'] for row in short]):+.3f} fF")
    path_coupling = sum(row["coupling_extracted_ff"] for row in rows) / sum(row["wire_extracted_ff"] for row in rows)
    path_table = sum(row["wire_extracted_ff"] for row in rows) / sum(row["wire_table_ff"] for row in rows)
    path_scaling = sum(row["wire_priced_ff"] for row in rows) / sum(row["wire_drawn_ff"] for row in rows)
    print(f"(e) extracted over the set-up's C on routed wire: every signal net {average['extracted'] / average['table']:.3f}, "
          f"path nets {path_table:.3f}; coupling {100 * average['coupling'] / average['extracted']:.1f}% and "
          f"{100 * path_coupling:.1f}% of extracted wire C; priced over drawn {average['priced'] / average['drawn']:.3f} "
          f"on every signal net, {path_scaling:.3f} on the path nets")
    # per um by layer on the path nets and on every signal net
    fitted = [row for row in rows if row["routed_um"] >= 1.0]
    lengths = numpy.array([[row[f"routed_{layer}_um"] for layer in rc_fit.METALS] for row in fitted])
    weights = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    path_c, path_error = rc_fit.solve(lengths, [row["wire_extracted_ff"] for row in fitted], weights)
    print(f"(c) by layer, fF/um: set-up; the estimate's per drawn um on the path nets and on every signal net; extraction fitted "
          f"to the {len(fitted)} path nets of 1 um or more")
    for index, layer in enumerate(rc_fit.METALS):
        drawn = sum(row[f"drawn_{layer}_um"] for row in rows)
        priced = sum(capacitance[layer] * row[f"priced_{layer}_um"] for row in rows)
        print(f"(c) {layer}: set-up {capacitance[layer]:.4f}, estimate {priced / drawn if drawn else 0:.4f} and "
              f"{capacitance[layer] * average[layer][0] / average[layer][1]:.4f}, extraction {path_c[index]:.4f} "
              f"(+-{path_error[index]:.4f}) over {sum(row[f'routed_{layer}_um'] for row in rows):.0f} um")
    print("(d) fitted via C fF: " + ", ".join(f"{cut} {cut_c[cut]:.4f}" for cut in CUTS) +
          "; layers with vias apart fF/um: " + ", ".join(f"{layer} {layer_c[layer]:.4f}" for layer in rc_fit.METALS))
    print(f"rc_load_split: {args.output} written")


def table(args):
    paths, shifts, missed = read_paths(args.split)
    rows = []
    with open(args.nets) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    columns = lines[0].rstrip("\n").split("\t")
    for line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        rows.append({key: (value if key == "net" else float(value)) for key, value in zip(columns, fields)})
    folder = os.path.join(args.split, "variants")
    slacks = {}
    for name in VARIANTS + [f"without_length_{layer}" for layer in rc_fit.METALS]:
        path = os.path.join(folder, f"{name}.tsv")
        if not os.path.exists(path):
            fail(f"no {path}: the variants were not timed")
        slacks[name] = read_slack(path)
        if set(slacks[name]) != set(shifts):
            fail(f"{path} does not hold the endpoints of the split")
    extracted = {endpoint: float(value) for endpoint, _, value, _, _ in paths}
    stage = {endpoint: float(value) for endpoint, value, _, _, _ in paths}
    trip = max(abs(slacks["estimate"][endpoint] - stage[endpoint]) for endpoint in stage)

    def effect(without, base="estimate", ends=None):
        ends = ends or list(shifts)
        return mean([slacks[base][end] - slacks[without][end] for end in ends])

    groups = [("all", rows, list(shifts)), ("missed", [row for row in rows if row["missed"]], sorted(missed))]
    shift = {label: mean([shifts[end] for end in ends]) for label, _, ends in groups}
    bias = {label: mean([row["load_term_ff"] for row in members]) for label, members, _ in groups}
    print(f"rc_load_split: {len(rows)} path nets, {len(groups[1][1])} on the {len(missed)} endpoints beyond "
          f"{MISS_PS:.0f} ps; the estimate read back from its SPEF within {trip:.2f} ps")
    print(f"{'term':38} {'fF, all':>9} {'%':>6} {'fF, missed':>11} {'%':>6} {'ps, all':>9} {'%':>6} {'ps, missed':>11} {'%':>6}")

    def line(label, key=None, variant=None, base="estimate"):
        text = f"{label:38}"
        for name, members, _ in groups:
            if key:
                value = mean([row[key] for row in members])
                text += f" {value:{9 if name == 'all' else 11}.3f} {100 * value / bias[name]:6.1f}"
            else:
                text += f" {'':>{9 if name == 'all' else 11}} {'':>6}"
        for name, _, ends in groups:
            if variant:
                value = effect(variant, base, ends)
                text += f" {value:{9 if name == 'all' else 11}.1f} {100 * value / shift[name]:6.1f}"
            else:
                text += f" {'':>{9 if name == 'all' else 11}} {'':>6}"
        print(text)

    line("(a) pin capacitance", "pin_term_ff")
    for layer in rc_fit.METALS:
        line(f"(b) length as priced, {layer}", f"length_{layer}_ff", f"without_length_{layer}")
    line("(b) length as priced, all layers", "length_term_ff", "without_length")
    line("    drawn length, factored", "drawn_term_ff")
    line("    the estimate's scaling over it", "scaling_term_ff")
    line("(c) per um, set-up against extraction", "per_um_term_ff", "without_per_um")
    line("load, estimate less extraction", "load_term_ff", "extracted_c")
    line("resistance, as extracted", None, "extracted_rc", "extracted_c")
    text = f"{'slack shift, estimate less extraction':38}" + " " * 38
    for name, _, ends in groups:
        text += f" {shift[name]:{9 if name == 'all' else 11}.1f} {100.0:6.1f}"
    print(text)
    for name in VARIANTS:
        values = [slacks[name][end] - extracted[end] for end in shifts]
        print(f"rc_load_split: {name:18} mean {mean(values):+6.1f} ps, sd {float(numpy.std(values, ddof=1)):5.1f} ps, "
              f"{sum(abs(value) > MISS_PS for value in values):3d} endpoints beyond {MISS_PS:.0f} ps of extracted slack")


def main():
    parser = argparse.ArgumentParser(description="load of the worst paths' nets, global-route estimate against extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("split")
    command.add_argument("--split", required=True, help="folder of scripts/rc_load_split.tcl")
    command.add_argument("--layout", nargs=2, required=True, metavar=("DEF", "SPEF"))
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--table", required=True, help="layer values of the set-up")
    command.add_argument("--lengths", required=True, help="length factors of the estimate")
    command.add_argument("--stage-slack", required=True, help="global-route slack of the same endpoints")
    command.add_argument("--run", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("table")
    command.add_argument("--split", required=True)
    command.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        split(args) if args.command == "split" else table(args)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
