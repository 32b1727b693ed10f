import re
import sys

# Hand-off constraints that still read the sign-off command's helper and give one port another budget,
# as a copy of the flow's constraints edited by hand would.
sdc_path, port, delay, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

with open(sdc_path) as handle:
    lines = handle.read().splitlines()

pattern = re.compile(r"^(set_input_delay )(-?[0-9.]+)( .* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
changed = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = f"{match.group(1)}{delay:.4f}{match.group(3)}"
        changed += 1
if changed != 1:
    sys.exit(f"{sdc_path}: {changed} late input delays of {port}, not one")
at = next(index for index, line in enumerate(lines) if line.startswith("current_design"))
lines.insert(at + 1, "source /opt/signoff/sdc.tcl")

with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"sdc_helper_kept: {out_path} reads the helper and gives {port} a late input delay of {delay:g} ps")
