# -----------------------------------------------------------------------------
# hierarchy_map.py  Module instance paths of the synthesized netlist
# -----------------------------------------------------------------------------
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s+\($")


def plain(name):
    return name[1:] if name.startswith("\\") else name


netlist, top = sys.argv[1], sys.argv[2]

# Child module instances of every module
children = {}
current = None
lines = open(netlist).read().splitlines()
for line in lines:
    match = MODULE.match(line)
    if match:
        current = plain(match.group(1))
        children[current] = []
        continue
    match = INSTANCE.match(line)
    if match and current is not None:
        children[current].append((plain(match.group(1)), plain(match.group(2))))

# Paths as the flat database names them, with the base module name
rows = []
stack = [("", top)]
while stack:
    path, module = stack.pop()
    for cell_type, name in children[module]:
        if cell_type in children:
            child_path = f"{path}/{name}" if path else name
            rows.append((child_path, cell_type.split("$")[0]))
            stack.append((child_path, cell_type))

for path, base in sorted(rows):
    print(f"{path} {base}")
