#!/usr/bin/env python3
import re
import sys

# a copy of a margin table with every margin and every clock gate advance set to 0, for margin-check-bad


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    changed = 0
    output = []
    for line in lines:
        new = re.sub(r"^(set (?:stage_margins\(\w+\)|\{clock_gate_advance\(.*\)\}) )[0-9.]+$", r"\g<1>0", line.rstrip("\n"))
        changed += new != line.rstrip("\n")
        output.append(new + "\n")
    if not any(line.startswith("set stage_margins(") for line in lines) or \
            not any(line.startswith("set {clock_gate_advance(") for line in lines):
        sys.exit(f"stage_margins_zeroed: {source} has no margins or no clock gate advances")
    with open(target, "w") as handle:
        handle.write("# every margin and clock gate advance set to 0 by tests/cases/stage_margins_zeroed.py\n")
        handle.writelines(output)
    print(f"stage_margins_zeroed: {changed} figures of {source} set to 0 in {target}")


if __name__ == "__main__":
    main()
