# Macro views without power

import re
import sys

# Copy a macro's Liberty view without its internal and leakage power, so that the IR and power
# checks count each SRAM at the figure given for it and nothing more
source, target = sys.argv[1:3]
text = open(source).read()
kept = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    kept.append(text[position:match.start()])
    position = end + 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)
text, leakage = re.subn(r"cell_leakage_power\s*:\s*[\d.eE+-]+\s*;", "cell_leakage_power : 0 ;", text)
if not removed or not leakage:
    sys.exit(f"{source}: found {removed} internal power groups and {leakage} leakage figures, expected some of both")
with open(target, "w") as output:
    output.write(f"/* Written by flow/macro_views.py from {source.rsplit('/', 1)[-1]} without its power */\n")
    output.write(text)
print(f"{target}: removed {removed} internal power groups and {leakage} leakage figure(s)")
