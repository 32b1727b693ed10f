import re
import sys

# A fast timing model whose outputs carry the slow model's clock-to-output, as a model written with
# several corners loaded can. Inputs, clock pins and the library's own attributes stay the fast ones.
fast_path, slow_path, out_path = sys.argv[1:4]


def output_pins(text):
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
            sys.exit(f"{match.group(1)} is not closed")
        if re.search(r"^\s*direction : output;", text[match.start():index + 1], re.M):
            found[match.group(1)] = (match.start(), index + 1)
    return found


with open(fast_path) as handle:
    fast = handle.read()
with open(slow_path) as handle:
    slow = handle.read()

fast_pins = output_pins(fast)
slow_pins = output_pins(slow)
if not fast_pins or set(fast_pins) - set(slow_pins):
    sys.exit(f"{slow_path} lacks outputs of {fast_path}")

# slow tables keep their own templates, under names of their own
templates = re.findall(r"^  lu_table_template\(\w+\) \{.*?^  \}\n", slow, re.M | re.S)
renamed = "".join(re.sub(r"lu_table_template\((\w+)\)", r"lu_table_template(slow_\1)", block) for block in templates)

for name, (start, end) in sorted(fast_pins.items(), key=lambda item: -item[1][0]):
    slow_start, slow_end = slow_pins[name]
    body = re.sub(r"\((template_\d+)\)", r"(slow_\1)", slow[slow_start:slow_end])
    fast = fast[:start] + body + fast[end:]

cell = fast.find("\n  cell (")
if cell < 0:
    sys.exit(f"{fast_path} has no cell")
with open(out_path, "w") as handle:
    handle.write(f"/* written by tests/cases/liberty_slow_outputs.py: {fast_path} with the outputs of {slow_path} */\n")
    handle.write(fast[:cell + 1] + renamed + fast[cell + 1:])
print(f"liberty_slow_outputs: {len(fast_pins)} outputs of {out_path} take the slow tables")
