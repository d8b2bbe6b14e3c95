# -----------------------------------------------------------------------------
# fanout_trees.py  Buffer trees for wide data nets
# -----------------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings
from placement_groups import centre, position, slices

build = os.environ["FLOW_BUILD"]
settings = flow_settings.read()
threshold = int(settings["TREE_FANOUT_THRESHOLD"])
group_size = int(settings["TREE_GROUP_SIZE"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/stitch.odb")
block = design.getBlock()
db = block.getDb()

# Leaf buffers drive flip-flop pins, upper levels drive long wires
LEVEL_CELLS = ["BUFx4f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]


def is_clock(net):
    return any(iterm.getMTerm().getName() in ("CLK", "GCLK") for iterm in net.getITerms())


def is_constant(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
               for iterm in net.getITerms())


# Scan enable, the synchronized resets and other nets that reach thousands of
# flip-flops. Slew repair alone strings their buffers into one long chain.
wide = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or is_clock(net) or is_constant(net):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) >= threshold:
        wide.append((net, loads))

report = []
for net, loads in wide:
    base = re.sub(r"\W+", "_", net.getName()).strip("_")
    items = [(iterm, position(iterm)) for iterm in loads]
    level = 0
    while len(items) > group_size:
        master = db.findMaster(LEVEL_CELLS[min(level, len(LEVEL_CELLS) - 1)])
        next_items = []
        for index, group in enumerate(slices(items, group_size)):
            name = f"{base}_tree_{level}_{index}"
            buffer = odb.dbInst_create(block, master, name)
            buffer.setSourceType("TIMING")
            x, y = centre(group)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            branch = odb.dbNet_create(block, f"{name}_net")
            for iterm, _ in group:
                if iterm.getNet() is not None:
                    iterm.disconnect()
                iterm.connect(branch)
            buffer.findITerm("Y").connect(branch)
            next_items.append((buffer.findITerm("A"), (x, y)))
        items = next_items
        level += 1
    for iterm, _ in items:
        if iterm.getNet() is None:
            iterm.connect(net)
    report.append(f"{net.getName():<40} {len(loads):>6} loads {level:>2} levels")

design.evalTclString("global_connect")
design.writeDb(f"{build}/trees.odb")
with open(f"{build}/fanout_trees.rpt", "w") as listing:
    listing.write("\n".join(report) + "\n")
print("\n".join(report))
