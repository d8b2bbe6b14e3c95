# -----------------------------------------------------------------------------
# module_cells.py  Synthesized cell count and area per RTL module
# -----------------------------------------------------------------------------
import json
import sys

# Yosys writes log lines ahead of the JSON body
text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("\n{") + 1:])
modules = {name.lstrip("\\"): entry for name, entry in stat["modules"].items()}

# Own cells and area of each module, without its submodules
own = {}
for name, entry in modules.items():
    cells = 0
    area = entry.get("area", 0.0)
    for cell_type, count in entry.get("num_cells_by_type", {}).items():
        if cell_type in modules:
            area -= modules[cell_type].get("area", 0.0) * count
        elif "_ASAP7_75t_" in cell_type:
            cells += count
    own[name] = (cells, area)

# Instances of each module, counted down from the top. Elaboration gives most
# instances a module of their own (MODULE$PATH), and a shared one counts once
# for each use.
uses = {name: 0 for name in modules}
parents = [name for name in modules if not any(name in entry.get("num_cells_by_type", {})
                                               for entry in modules.values())]
for top in parents:
    uses[top] = 1
pending = list(parents)
while pending:
    parent = pending.pop()
    for cell_type, count in modules[parent].get("num_cells_by_type", {}).items():
        if cell_type in modules:
            uses[cell_type] += uses[parent] * count
            pending.append(cell_type)

totals = {}
for name, (cells, area) in own.items():
    record = totals.setdefault(name.split("$")[0], [0, 0, 0.0])
    record[0] += uses[name]
    record[1] += cells * uses[name]
    record[2] += area * uses[name]

print("Standard cells and their area per module; the area includes the banks in mxu_bank.")
print(f"{'Module':<22}{'Instances':>10}{'Cells':>10}{'Area um2':>12}")
for base, (instances, cells, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
    print(f"{base:<22}{instances:>10}{cells:>10}{area:>12.1f}")
print(f"{'Total':<22}{'':>10}{sum(v[1] for v in totals.values()):>10}{sum(v[2] for v in totals.values()):>12.1f}")
