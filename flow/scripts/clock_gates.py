# -----------------------------------------------------------------------------
# clock_gates.py  Clock gates split into one gate per leaf group
# -----------------------------------------------------------------------------
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings
from placement_groups import centre, compact, position

build = os.environ["FLOW_BUILD"]
settings = flow_settings.read()
gate_sinks = int(settings["CLOCK_GATE_SINKS"])
gate_span = flow_settings.number(settings, "CLOCK_GATE_SPAN_UM")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/trees.odb")
block = design.getBlock()

# A gate in front of hundreds of flip-flops, or of a few spread far apart,
# hangs a subtree of its own below the gate, which the tree builder balances
# only coarsely against free leaves. Each gate is copied so that every copy
# drives one compact leaf group, placed at the group's centre, and the tree
# builder sees gates as ordinary leaf sinks.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]

report = []
for gate in gates:
    gated = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in gated.getITerms() if iterm.isInputSignal()]
    span = round(gate_span * block.getDbUnitsPerMicron())
    groups = compact([(iterm, position(iterm)) for iterm in sinks], gate_sinks, span)
    if len(groups) == 1:
        continue
    inputs = {pin: gate.findITerm(pin).getNet() for pin in ("CLK", "ENA", "SE")}

    x, y = centre(groups[0])
    gate.setLocation(x, y)
    for index, group in enumerate(groups[1:], start=1):
        copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_{index}")
        copy.setSourceType("TIMING")
        for pin, net in inputs.items():
            copy.findITerm(pin).connect(net)
        branch = odb.dbNet_create(block, f"{gated.getName()}_{index}")
        branch.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(branch)
        for iterm, _ in group:
            iterm.disconnect()
            iterm.connect(branch)
        x, y = centre(group)
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
    report.append(f"{gate.getName():<48} {len(sinks):>5} sinks {len(groups):>3} gates")

design.evalTclString("global_connect")
design.writeDb(f"{build}/gates.odb")
with open(f"{build}/clock_gates.rpt", "w") as listing:
    listing.write("\n".join(report) + "\n")
print(f"{len(report)} of {len(gates)} clock gates split, at most {gate_sinks} sinks within {gate_span} um each")
print("\n".join(report))
