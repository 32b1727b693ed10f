import re
import sys

# A timing model in which one output's clock-to-output arcs are later by a fixed amount, as a model written
# from the wrong parasitics or corner for one net would be. Every other pin stays as it was.
model_path, port, shift, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

with open(model_path) as handle:
    text = handle.read()

start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"{model_path} has no pin {port}")
depth = 0
for end in range(text.index("{", start), len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
else:
    sys.exit(f"pin {port} is not closed")
body = text[start:end + 1]
if not re.search(r"timing_type : rising_edge;", body):
    sys.exit(f"{port} has no clock-to-output arc")


def shifted(match):
    values = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?",
                    lambda number: f"{float(number.group(0)) + shift:.4f}", match.group(2))
    return match.group(1) + values + match.group(3)


tables = 0
pieces = []
for group in re.split(r"(?=^\s*(?:cell_rise|cell_fall|rise_transition|fall_transition)\()", body, flags=re.M):
    if re.match(r"\s*cell_(rise|fall)\(", group):
        group, count = re.subn(r'(values\()([^)]*)(\))', shifted, group, count=1)
        tables += count
    pieces.append(group)
if not tables:
    sys.exit(f"{port} has no delay table")

with open(out_path, "w") as handle:
    handle.write(f"/* written by tests/cases/liberty_shifted_arc.py: {model_path} with the clock-to-output of {port} "
                 f"{shift:+g} ps */\n")
    handle.write(text[:start] + "".join(pieces) + text[end + 1:])
print(f"liberty_shifted_arc: {tables} delay tables of {port} in {out_path} moved by {shift:+g} ps")
