# -----------------------------------------------------------------------------
# scan_replace.py  Swap flip-flops for ASAP7 scan flip-flops
# -----------------------------------------------------------------------------
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_cells
from hierarchy import Hierarchy

build = os.environ["FLOW_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/floorplan.odb")
block = design.getBlock()
db = block.getDb()
hierarchy = Hierarchy(f"{build}/synth_hierarchy.txt")

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("scan_replace: no scan_en net")

# The twin has the same D to QN function plus SE and SI. odb cannot swap
# masters with different pins, so each flop is rebuilt under its own name.
chosen = scan_cells.to_replace(block, hierarchy)
for old in chosen:
    name = old.getName()
    twin = db.findMaster(scan_cells.twin_name(old.getMaster()))
    new = odb.dbInst_create(block, twin, f"{name}__scan")
    for iterm in old.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        iterm.disconnect()
        new.findITerm(pin).connect(net)
    new.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(old)
    new.rename(name)

# Supply pins of the new cells
design.evalTclString("global_connect")

kept = [inst.getName() for inst in block.getInsts()
        if scan_cells.is_storage(inst.getMaster()) and not scan_cells.is_scan(inst.getMaster())]
for name in kept:
    if not hierarchy.inside(name, scan_cells.EXEMPT_MODULE):
        raise SystemExit(f"scan_replace: {name} is still a non-scan flip-flop")

design.writeDb(f"{build}/scan.odb")
with open(f"{build}/scan_replace.rpt", "w") as report:
    report.write(f"scan flip-flops      {len(chosen)}\n")
    report.write(f"kept, reset synchronizers {len(kept)}\n")
    for name in kept:
        report.write(f"  {name}\n")
print(open(f"{build}/scan_replace.rpt").read())
