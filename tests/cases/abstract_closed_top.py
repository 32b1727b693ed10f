import re
import sys

# An abstract as the layout tool writes it, with M8 and M9 closed over the whole die, and with one pin
# moved by two tracks along its edge. The supply pins and the other pins stay as they were.
lef_path, port, out_path = sys.argv[1:4]

with open(lef_path) as handle:
    text = handle.read()

size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not size or "\n  OBS\n" not in text:
    sys.exit(f"{lef_path} has no size or no obstructions")
closed = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n" for layer in ("M8", "M9"))
text = text.replace("\n  OBS\n", "\n  OBS\n" + closed, 1)

start = text.find(f"  PIN {port}\n")
end = text.find(f"  END {port}\n", start)
if start < 0 or end < 0:
    sys.exit(f"{lef_path} has no pin {port}")
body = text[start:end]
match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
if not match:
    sys.exit(f"{port} has no rectangle")
left, bottom, right, top = (float(value) for value in match.groups())
west_east = left == 0 or right == float(size.group(1))
step = (0.0, 0.096) if west_east else (0.096, 0.0)
moved = f"RECT  {left + step[0]:g} {bottom + step[1]:g} {right + step[0]:g} {top + step[1]:g} ;"
text = text[:start] + body.replace(match.group(0), moved, 1) + text[end:]

with open(out_path, "w") as handle:
    handle.write(f"# written by tests/cases/abstract_closed_top.py from {lef_path}\n" + text)
print(f"abstract_closed_top: M8 and M9 closed and {port} moved by {max(step):g} um in {out_path}")
