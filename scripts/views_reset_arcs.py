#!/usr/bin/env python3
import argparse
import os
import re
import sys


def pin_groups(text):
    found = {}
    for match in re.finditer(r'^[ \t]*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"pin {match.group(1)} is not closed")
        found[match.group(1)] = (match.start(), index + 1)
    return found


def latency_free_ports(sdc):
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"\s*set_max_delay\b.*-ignore_clock_latency", line) and "get_clocks" not in line:
            source = re.search(r"-from (.*?)(?: -to |\s+-?[0-9.]+\s*$)", line)
            if source:
                ports.update(re.findall(r"get_ports \{([^}]+)\}", source.group(1)))
    return sorted(ports)


def main():
    parser = argparse.ArgumentParser(description="takes the arcs of ports bounded without clock latency from the "
                                                 "model written with ideal clocks")
    parser.add_argument("model")
    parser.add_argument("ideal")
    parser.add_argument("sdc")
    arguments = parser.parse_args()

    ports = latency_free_ports(arguments.sdc)
    if not ports:
        sys.exit(f"views_reset_arcs: {arguments.sdc} bounds no port with the clock latency ignored")
    with open(arguments.model) as handle:
        model = handle.read()
    with open(arguments.ideal) as handle:
        ideal = handle.read()
    model_pins = pin_groups(model)
    ideal_pins = pin_groups(ideal)
    missing = [port for port in ports if port not in model_pins or port not in ideal_pins]
    if missing:
        sys.exit(f"views_reset_arcs: no pin group for {', '.join(missing)}")

    # the ideal model's tables keep their own templates, under names of their own
    used = set()
    for port in ports:
        start, end = ideal_pins[port]
        used.update(re.findall(r"\((template_\d+)\)", ideal[start:end]))
    templates = []
    for name in sorted(used):
        block = re.search(rf"^  lu_table_template\({name}\) \{{.*?^  \}}\n", ideal, re.M | re.S)
        if not block:
            sys.exit(f"views_reset_arcs: {arguments.ideal} has no {name}")
        templates.append(block.group(0).replace(f"lu_table_template({name})", f"lu_table_template(ideal_{name})"))

    for port in sorted(ports, key=lambda name: -model_pins[name][0]):
        start, end = ideal_pins[port]
        body = re.sub(r"\((template_\d+)\)", r"(ideal_\1)", ideal[start:end])
        model_start, model_end = model_pins[port]
        model = model[:model_start] + body + model[model_end:]

    cell = model.find("\n  cell (")
    if cell < 0:
        sys.exit(f"views_reset_arcs: {arguments.model} has no cell")
    model = model[:cell + 1] + "".join(templates) + model[cell + 1:]
    with open(arguments.model + ".next", "w") as handle:
        handle.write(model)
    os.replace(arguments.model + ".next", arguments.model)
    print(f"views_reset_arcs: {', '.join(ports)} of {arguments.model} take the arcs written with ideal clocks")


if __name__ == "__main__":
    main()
