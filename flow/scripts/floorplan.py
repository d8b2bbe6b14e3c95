# -----------------------------------------------------------------------------
# floorplan.py  Outline, banks, taps, power grid and pins
# -----------------------------------------------------------------------------
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings
import scan_cells
from hierarchy import Hierarchy

build = os.environ["FLOW_BUILD"]
flow_dir = os.environ["FLOW_DIR"]
platform = os.environ["PLATFORM_DIR"]
settings = flow_settings.read()

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_message") != "0":
        message = design.evalTclString("set ::flow_message")
        raise SystemExit(f"floorplan: '{command.split()[0]}' failed: {message}")
    return design.evalTclString("set ::flow_message")


def fail(message):
    raise SystemExit(f"floorplan: {message}")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
tcl(f"source {flow_dir}/scripts/libraries.tcl")
tcl(f"read_verilog {build}/synth.v")
tcl(f"link_design {settings['DESIGN_TOP']}")

# Synthesis leaves one tie cell per module, whose output would drive hundreds
# of pins. Each constant input gets a tie cell of its own instead.
for cell, pin in (("TIELOx1_ASAP7_75t_L", "L"), ("TIEHIx1_ASAP7_75t_L", "H")):
    library = tcl(f"get_name [get_property [lindex [get_lib_cells {cell}] 0] library]")
    tcl(f"repair_tie_fanout -separation 0 {library}/{cell}/{pin}")

block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
hierarchy = Hierarchy(f"{build}/synth_hierarchy.txt")


def um(value):
    return int(round(value * dbu))


def snap_down(value, grid):
    return (value // grid) * grid


def snap_up(value, grid):
    return -((-value) // grid) * grid


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Cell area as placement will see it, with flip-flops already in scan form
replaced = {inst.getName() for inst in scan_cells.to_replace(block, hierarchy)}
cell_area = 0.0
banks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        banks.append(inst)
        continue
    if inst.getName() in replaced:
        master = db.findMaster(scan_cells.twin_name(master))
    cell_area += master.getWidth() * master.getHeight() / dbu**2

if len(banks) != 8 or any(bank.getMaster().getName() != "fakeram_256x64" for bank in banks):
    fail(f"expected eight fakeram_256x64 banks, found {[bank.getName() for bank in banks]}")

bank_master = banks[0].getMaster()
bank_width = bank_master.getWidth() / dbu
bank_height = bank_master.getHeight() / dbu
halo = flow_settings.number(settings, "BANK_HALO_UM")
margin = flow_settings.number(settings, "CORE_MARGIN_UM")
target = flow_settings.number(settings, "TARGET_UTILIZATION")
ratio = flow_settings.number(settings, "ASPECT_RATIO")
width_grid = flow_settings.number(settings, "DIE_WIDTH_GRID_UM")
row_height = 0.270

keepout_area = len(banks) * (bank_width + 2 * halo) * (bank_height + 2 * halo)
core_area = cell_area / target + keepout_area
core_width = math.sqrt(core_area * ratio)
core_height = core_area / core_width
computed_width = math.ceil((core_width + 2 * margin) / width_grid) * width_grid
computed_height = 2 * margin + math.ceil(core_height / row_height) * row_height

if settings["OUTLINE_FROZEN"] == "1":
    die_width = flow_settings.number(settings, "DIE_WIDTH_UM")
    die_height = flow_settings.number(settings, "DIE_HEIGHT_UM")
else:
    die_width, die_height = computed_width, computed_height
    flow_settings.update({"DIE_WIDTH_UM": f"{die_width:.3f}", "DIE_HEIGHT_UM": f"{die_height:.3f}"})

if abs(die_width / width_grid - round(die_width / width_grid)) > 1e-6:
    fail(f"die width {die_width} um is not a multiple of {width_grid} um")

tcl(f"initialize_floorplan -site asap7sc7p5t "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin} {margin} {die_width - margin:.3f} {die_height - margin:.3f}}}")
tcl(f"source {platform}/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_left, core_bottom, core_right, core_top = core.xMin(), core.yMin(), core.xMax(), core.yMax()

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# A U open to the south. West column mirrored and east column upright, so
# both pin edges face the centre. The north banks stand in pairs around a
# vertical channel that holds their capture and write registers.
width, height, gap = um(bank_width), um(bank_height), um(2 * halo)
site = um(0.054)
pin_grid = um(0.048)
channel = um(flow_settings.number(settings, "NORTH_CHANNEL_UM"))


def bank_index(inst):
    match = re.search(r"bank\D{0,4}(\d+)", inst.getName())
    return int(match.group(1)) if match else 0


banks.sort(key=lambda inst: (bank_index(inst), inst.getName()))

three_high = 3 * height + 2 * gap + um(halo)
per_side = 3 if core_top - core_bottom >= three_high else 2
north_count = len(banks) - 2 * per_side

plan = []
for row in range(per_side):
    y = snap_down(core_top - row * (height + gap) - height, pin_grid)
    plan.append(("west", core_left, y, "MY"))
for position in range(north_count // 2):
    span_left = core_left + width + gap
    span_right = core_right - width - gap
    centre = span_left + (span_right - span_left) * (2 * position + 1) // north_count
    y = snap_down(core_top - height, pin_grid)
    left = core_left + snap_down(centre - channel // 2 - width - core_left, site)
    right = core_left + snap_up(centre + channel // 2 - core_left, site)
    plan.append(("north", left, y, "MY"))
    plan.append(("north", right, y, "R0"))
for row in range(per_side):
    y = snap_down(core_top - row * (height + gap) - height, pin_grid)
    x = core_left + snap_down(core_right - width - core_left, site)
    plan.append(("east", x, y, "R0"))

for bank, (side, x, y, orient) in zip(banks, plan):
    bank.setOrient(orient)
    bank.setLocation(x, y)
    bank.setPlacementStatus("LOCKED")
    odb.dbBox_create(bank, um(halo), um(halo), um(halo), um(halo))

# Legal bank placement, inside the core, upright or mirrored, on the grid
allowed = {"R0", "MX", "MY", "R180"}
manufacturing_grid = max(1, tech.getDB().getTech().getManufacturingGrid())
boxes = []
for bank in banks:
    box = bank.getBBox()
    if bank.getOrient() not in allowed:
        fail(f"{bank.getName()} has orientation {bank.getOrient()}")
    if box.xMin() < core_left or box.yMin() < core_bottom or box.xMax() > core_right or box.yMax() > core_top:
        fail(f"{bank.getName()} lies outside the core")
    if box.xMin() % manufacturing_grid or box.yMin() % manufacturing_grid:
        fail(f"{bank.getName()} is off the manufacturing grid")
    for other in boxes:
        if (box.xMin() - um(halo) < other.xMax() and other.xMin() < box.xMax() + um(halo)
                and box.yMin() - um(halo) < other.yMax() and other.yMin() < box.yMax() + um(halo)):
            fail(f"{bank.getName()} overlaps another bank or its keep-out")
    boxes.append(box)

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows are cut around each bank by its halo
tcl(f"tapcell -distance {settings['TAP_DISTANCE_UM']} "
    f"-tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo} -halo_width_y {halo}")

taps = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
for row in block.getRows():
    box = row.getBBox()
    if not any(tap.yMin() == box.yMin() and box.xMin() <= tap.xMin() < box.xMax() for tap in taps):
        fail(f"row {row.getName()} has no tap cell")

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
tcl(f"source {flow_dir}/scripts/pdn.tcl")

for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} is unconnected")

# -----------------------------------------------------------------------------
# M7 reservation
# -----------------------------------------------------------------------------
# Every third M7 track belongs to the SoC fabric across the whole die. The
# obstructions follow the grid, because pdngen drops straps beside them.
reserved_layer = tech.getDB().getTech().findLayer(settings["RESERVED_LAYER"])
offset = um(flow_settings.number(settings, "RESERVED_OFFSET_UM"))
pitch = um(flow_settings.number(settings, "RESERVED_PITCH_UM"))
every = int(settings["RESERVED_EVERY"])
half_width = reserved_layer.getWidth() // 2
die = block.getDieArea()
reserved = 0
track = 0
while offset + track * pitch <= die.xMax():
    if track % every == 0:
        centre = die.xMin() + offset + track * pitch
        odb.dbObstruction_create(block, reserved_layer, centre - half_width, die.yMin(),
                                 centre + half_width, die.yMax())
        reserved += 1
    track += 1

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
SOUTH = [
    r"scan_in\[\d+\]",
    r"instr_(valid|ready|data\[\d+\])",
    r"irq",
    r"axi_ar(addr|len)\[\d+\]|axi_ar(valid|ready)",
    r"axi_r(data|resp)\[\d+\]|axi_r(last|valid|ready)",
    r"clk|rst_n|scan_en|test_mode",
    r"axi_aw(addr|len)\[\d+\]|axi_aw(valid|ready)",
    r"axi_wdata\[\d+\]|axi_w(last|valid|ready)",
    r"axi_bresp\[\d+\]|axi_b(valid|ready)",
    r"scan_out\[\d+\]",
]
WEST = [r"ring_rst_n|ring_clk|ring_in_valid|ring_in_data\[\d+\]"]
EAST = [r"ring_out_valid|ring_out_data\[\d+\]"]


def pin_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def groups_for(patterns, names):
    groups = []
    for pattern in patterns:
        members = sorted((name for name in names if re.fullmatch(pattern, name)), key=pin_order)
        if not members:
            fail(f"pin group {pattern} matches no port")
        groups.append(members)
    return groups


def free_tracks(layer, vertical, low, high):
    """Track centres in [low, high] whose straight path into the core meets no supply strap."""
    grid = block.findTrackGrid(layer)
    centres = grid.getGridX() if vertical else grid.getGridY()
    keep_clear = layer.getWidth() + layer.getSpacing()
    straps = []
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() == layer:
                    straps.append((box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax()))
    return [centre for centre in centres if low <= centre <= high
            and not any(start - keep_clear < centre < end + keep_clear for start, end in straps)]


def place_side(side, groups, layer, low, high, from_start, spacing_tracks):
    vertical = side == "south"
    tracks = free_tracks(layer, vertical, low, high)
    group_gap = 4
    slots = sum(len(group) for group in groups) + group_gap * (len(groups) - 1)
    step = spacing_tracks if spacing_tracks else len(tracks) // slots
    if step < 2 or slots * step > len(tracks):
        fail(f"{side} edge has {len(tracks)} free {layer.getName()} tracks for {slots} pin slots")
    start = 0 if from_start else (len(tracks) - slots * step) // 2
    length = um(0.5)
    half = layer.getWidth() // 2
    slot = 0
    for group in groups:
        for name in group:
            centre = tracks[start + slot * step]
            pin = odb.dbBPin_create(block.findBTerm(name))
            if side == "south":
                odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + length)
            elif side == "west":
                odb.dbBox_create(pin, layer, die.xMin(), centre - half, die.xMin() + length, centre + half)
            else:
                odb.dbBox_create(pin, layer, die.xMax() - length, centre - half, die.xMax(), centre + half)
            pin.setPlacementStatus("LOCKED")
            slot += 1
        slot += group_gap


names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
south = groups_for(SOUTH, names)
west = groups_for(WEST, names)
east = groups_for(EAST, names)
assigned = [name for groups in (south, west, east) for group in groups for name in group]
unassigned = sorted(set(names) - set(assigned))
if unassigned or len(assigned) != len(set(assigned)):
    fail(f"ports without exactly one pin side: {unassigned}")

vertical_layer = tech.getDB().getTech().findLayer(settings["PIN_LAYER_VERTICAL"])
horizontal_layer = tech.getDB().getTech().findLayer(settings["PIN_LAYER_HORIZONTAL"])

# South pins between the bank columns, ring pins from the south-west and
# south-east corners upwards
column_edge = width + gap
place_side("south", south, vertical_layer, core_left + column_edge, core_right - column_edge, False, 0)
place_side("west", west, horizontal_layer, core_bottom, core_top, True, 4)
place_side("east", east, horizontal_layer, core_bottom, core_top, True, 4)

# -----------------------------------------------------------------------------
# Database and report
# -----------------------------------------------------------------------------
tcl(f"write_db {build}/floorplan.odb")

free_area = (core_right - core_left) * (core_top - core_bottom) / dbu**2 - keepout_area
with open(f"{build}/floorplan.rpt", "w") as report:
    report.write(f"die                {die_width:.3f} x {die_height:.3f} um\n")
    report.write(f"computed die       {computed_width:.3f} x {computed_height:.3f} um\n")
    report.write(f"core               {(core_right - core_left) / dbu:.3f} x {(core_top - core_bottom) / dbu:.3f} um\n")
    report.write(f"cell area (scan)   {cell_area:.1f} um2\n")
    report.write(f"banks and halos    {keepout_area:.1f} um2\n")
    report.write(f"utilization        {100 * cell_area / free_area:.1f} %\n")
    report.write(f"banks per column   {per_side}\n")
    report.write(f"reserved M7 tracks {reserved}\n")
    for bank, (side, x, y, orient) in zip(banks, plan):
        report.write(f"bank {bank.getName():<40} {side:<6} {orient:<3} {x / dbu:9.3f} {y / dbu:9.3f}\n")
print(open(f"{build}/floorplan.rpt").read())
