# -----------------------------------------------------------------------------
# scan_stitch.py  Eight scan chains ordered by placed location
# -----------------------------------------------------------------------------
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings
from hierarchy import Hierarchy

build = os.environ["FLOW_BUILD"]
settings = flow_settings.read()
chain_count = int(settings["SCAN_CHAINS"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/global_place.odb")
block = design.getBlock()
db = block.getDb()
hierarchy = Hierarchy(f"{build}/synth_hierarchy.txt")


def fail(message):
    raise SystemExit(f"scan_stitch: {message}")


def clock_source(iterm):
    """Port that clocks the pin, traced back through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        inputs = [pin for pin in cell.getITerms() if pin.isInputSignal()]
        clock_pins = [pin for pin in inputs if pin.getMTerm().getName() in ("CLK", "A")]
        if len(clock_pins) != 1:
            return None
        net = clock_pins[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# -----------------------------------------------------------------------------
# Scan flip-flops by clock domain
# -----------------------------------------------------------------------------
flops = {"clk": [], "ring_clk": []}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFL"):
        fail(f"{inst.getName()} is clocked on the falling edge, which the chains do not support")
    if not name.startswith("SDFH"):
        continue
    source = clock_source(inst.findITerm("CLK"))
    if source not in flops:
        fail(f"{inst.getName()} is clocked from {source}, not from clk or ring_clk")
    flops[source].append(inst)

# First stages of synchronizers, which must not end a chain
first_stages = set()
for path in hierarchy.paths("mxu_sync_bit"):
    members = [inst for inst in flops["clk"] + flops["ring_clk"]
               if inst.getName().replace("\\", "").startswith(path + "/")]
    for inst in members:
        output = inst.findITerm("QN").getNet()
        if output is None:
            continue
        loads = output.getITerms()
        reached = {load.getInst().getName() for load in loads}
        for load in loads:
            for pin in load.getInst().getITerms():
                if pin.isOutputSignal() and pin.getNet():
                    reached |= {item.getInst().getName() for item in pin.getNet().getITerms()}
        if any(other.getName() in reached for other in members if other is not inst):
            first_stages.add(inst.getName())

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A serpentine over horizontal strips keeps each chain local. The ring flops
# lead chain 7, followed by a lockup latch and core flops.
die = block.getDieArea()
strip = die.dy() // (4 * chain_count)


def serpentine(insts):
    def key(inst):
        x, y = centre(inst)
        band = y // strip
        return (band, x if band % 2 == 0 else -x)
    return sorted(insts, key=key)


core = serpentine(flops["clk"])
ring = serpentine(flops["ring_clk"])
total = len(core) + len(ring)
sizes = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]
if sizes[-1] < len(ring):
    fail(f"{len(ring)} ring flip-flops do not fit in one chain of {sizes[-1]}")

chains = []
start = 0
for index, size in enumerate(sizes):
    if index == chain_count - 1:
        chains.append(ring + core[start:])
    else:
        chains.append(core[start:start + size])
        start += size

for chain in chains:
    if chain[-1].getName() in first_stages:
        for position in range(len(chain) - 2, -1, -1):
            if chain[position].getName() not in first_stages:
                chain[position], chain[-1] = chain[-1], chain[position]
                break

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
latch_master = db.findMaster("DLLx1_ASAP7_75t_L")
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no scan port for chain {index}")
    previous = scan_in.getNet()
    for position, inst in enumerate(chain):
        if index == chain_count - 1 and position == len(ring):
            # Lockup latch, open while ring_clk is low, so the first core flop
            # sees the last ring value for another half ring_clk period.
            latch = odb.dbInst_create(block, latch_master, "scan_lockup_ring")
            latch.setSourceType("TEST")
            latch.setLocation(*centre(chain[position - 1]))
            latch.setPlacementStatus("PLACED")
            latch.findITerm("CLK").connect(chain[position - 1].findITerm("CLK").getNet())
            latch.findITerm("D").connect(previous)
            previous = odb.dbNet_create(block, "scan_lockup_ring_q")
            latch.findITerm("Q").connect(previous)
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()
    # The RTL ties scan_out low. Its tie cell is removed once the port moves.
    tied = scan_out.getNet()
    scan_out.connect(previous)
    drivers = [iterm.getInst() for iterm in tied.getITerms() if iterm.isOutputSignal()] if tied else []
    if tied is not None and tied.getId() != previous.getId() and not tied.getBTerms() and len(tied.getITerms()) == len(drivers):
        for driver in drivers:
            if driver.getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(driver)
        if not tied.getITerms():
            odb.dbNet_destroy(tied)

design.evalTclString("global_connect")
design.writeDb(f"{build}/stitch.odb")

# Every SDFH inverts from SI to QN, so a chain of N flops inverts N times
with open(f"{build}/scan_chains.rpt", "w") as report:
    report.write(f"{'Chain':<7}{'Length':>8}{'Inverting':>11}{'Ring':>6}  Last\n")
    for index, chain in enumerate(chains):
        ring_count = len(ring) if index == chain_count - 1 else 0
        inverting = "yes" if len(chain) % 2 else "no"
        report.write(f"{index:<7}{len(chain):>8}{inverting:>11}{ring_count:>6}  {chain[-1].getName()}\n")
    spread = (max(sizes) - min(sizes)) / max(sizes)
    report.write(f"length spread {100 * spread:.2f} %\n")
with open(f"{build}/scan_chains.txt", "w") as listing:
    for index, chain in enumerate(chains):
        for inst in chain:
            listing.write(f"{index} {inst.getName()}\n")
print(open(f"{build}/scan_chains.rpt").read())
