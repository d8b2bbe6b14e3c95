# -----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets on the placed database
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Runs under openroad -python -exit.")
parser.add_argument("--placed", required=True)
parser.add_argument("--start", required=True, help="database at the start of placement")
parser.add_argument("--settings", required=True)
parser.add_argument("--hierarchy", help="module instance paths, default beside --placed")
options = parser.parse_args()

failures = []
passed = []


def check(condition, name, detail=""):
    (passed if condition else failures).append(f"{name}{': ' + detail if detail else ''}")


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: FAIL: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: FAIL: {path} holds no block")
    return database


settings = {}
for line in open(options.settings):
    if line.strip() and not line.lstrip().startswith("#"):
        match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
        if not match:
            raise SystemExit(f"check_floorplan: FAIL: cannot parse settings line: {line.rstrip()}")
        settings[match.group(1)] = match.group(2)

placed_db = load(options.placed)
start_db = load(options.start)
block = placed_db.getChip().getBlock()
tech = placed_db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo = float(settings["BANK_HALO_UM"])
banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(banks) == 8, "eight banks", f"{len(banks)} found")

# -----------------------------------------------------------------------------
# Utilization at the start of placement
# -----------------------------------------------------------------------------
start = start_db.getChip().getBlock()
cell_area = 0.0
keepout = 0.0
for inst in start.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        keepout += (master.getWidth() / dbu + 2 * halo) * (master.getHeight() / dbu + 2 * halo)
    elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        cell_area += area
start_core = start.getCoreArea()
free_area = start_core.dx() * start_core.dy() / dbu**2 - keepout
utilization = cell_area / free_area
target = float(settings["TARGET_UTILIZATION"])
tolerance = float(settings["UTILIZATION_TOLERANCE"])
check(abs(utilization - target) <= tolerance + 1e-9, "utilization",
      f"{100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f} points")
check(start.getDieArea().dx() == die.dx() and start.getDieArea().dy() == die.dy(),
      "same outline at the start of placement")

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
grid = round(float(settings["DIE_WIDTH_GRID_UM"]) * dbu)
check(die.dx() % grid == 0, "die width on the M7 period", f"{die.dx() / dbu} um")
if settings.get("DIE_WIDTH_UM", "0") != "0":
    check(abs(die.dx() / dbu - float(settings["DIE_WIDTH_UM"])) < 1e-3
          and abs(die.dy() / dbu - float(settings["DIE_HEIGHT_UM"])) < 1e-3,
          "die size as in the settings", f"{die.dx() / dbu} x {die.dy() / dbu} um")

# -----------------------------------------------------------------------------
# Banks: keep-outs, overlap, orientation and pin edges
# -----------------------------------------------------------------------------
rows = [row.getBBox() for row in block.getRows()]
for bank in banks:
    name = bank.getName()
    box = bank.getBBox()
    halo_box = bank.getHalo()
    sides = (halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()) if halo_box else (0, 0, 0, 0)
    check(min(sides) >= round(halo * dbu), f"{name} keep-out", f"{[side / dbu for side in sides]} um")
    keep = (box.xMin() - round(halo * dbu), box.yMin() - round(halo * dbu),
            box.xMax() + round(halo * dbu), box.yMax() + round(halo * dbu))
    crossing = [row for row in rows
                if row.xMin() < keep[2] and keep[0] < row.xMax() and row.yMin() < keep[3] and keep[1] < row.yMax()]
    check(not crossing, f"{name} keep-out free of rows", f"{len(crossing)} rows")
    touching = []
    for other in banks:
        second = other.getBBox()
        apart = (second.xMin() >= keep[2] or keep[0] >= second.xMax()
                 or second.yMin() >= keep[3] or keep[1] >= second.yMax())
        if other is not bank and not apart:
            touching.append(other.getName())
    check(not touching, f"{name} and its keep-out clear of other banks", ", ".join(touching))
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    check(inside, f"{name} inside the core")
    check(bank.getOrient() in ("R0", "MX", "MY", "R180"), f"{name} orientation", bank.getOrient())

# The pin edge comes from the placed signal pins. Column banks face the
# centre, and north banks face their partner across the channel.
edge_tolerance = round(1.0 * dbu)
north = [bank for bank in banks
         if abs(bank.getBBox().xMin() - core.xMin()) > edge_tolerance
         and abs(bank.getBBox().xMax() - core.xMax()) > edge_tolerance]
for bank in banks:
    box = bank.getBBox()
    pins = [iterm.getBBox() for iterm in bank.getITerms() if iterm.getSigType() == "SIGNAL"]
    mean_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    mean_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
    distances = {"west": mean_x - box.xMin(), "east": box.xMax() - mean_x,
                 "south": mean_y - box.yMin(), "north": box.yMax() - mean_y}
    pin_side = min(distances, key=distances.get)
    centre_x = (box.xMin() + box.xMax()) / 2
    if bank in north:
        others = [other for other in north if other is not bank]
        partner = min(others, key=lambda other: abs((other.getBBox().xMin() + other.getBBox().xMax()) / 2 - centre_x))
        partner_x = (partner.getBBox().xMin() + partner.getBBox().xMax()) / 2
        wanted = "east" if partner_x > centre_x else "west"
    else:
        wanted = "east" if abs(box.xMin() - core.xMin()) <= edge_tolerance else "west"
    check(pin_side == wanted, f"{bank.getName()} pin edge faces inward", f"pins {pin_side}, wanted {wanted}")

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
SIDES = [
    ("south", r"axi_\w+(\[\d+\])?|instr_\w+(\[\d+\])?|irq|clk|rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]"),
    ("west", r"ring_in_\w+(\[\d+\])?|ring_clk|ring_rst_n"),
    ("east", r"ring_out_\w+(\[\d+\])?"),
]
layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
lowest = layer_order.index(settings["MIN_ROUTING_LAYER"])
highest = layer_order.index(settings["MAX_ROUTING_LAYER"])
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [side for side, pattern in SIDES if re.fullmatch(pattern, name)]
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(wanted) != 1 or not boxes:
        misplaced.append(f"{name} (no side or no pin)")
        continue
    for box in boxes:
        layer = box.getTechLayer()
        found = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
                 else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
        direction = layer.getDirection()
        wanted_direction = "VERTICAL" if wanted[0] in ("south", "north") else "HORIZONTAL"
        in_range = lowest <= layer_order.index(layer.getName()) <= highest
        if found != wanted[0] or direction != wanted_direction or not in_range:
            misplaced.append(f"{name} on {found} {layer.getName()}")
check(not misplaced, "pin sides and layers", ", ".join(misplaced[:8]))

# -----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# -----------------------------------------------------------------------------
check(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
      "signal layers M2 to M7", f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

reserved_layer = tech.findLayer(settings["RESERVED_LAYER"])
offset = round(float(settings["RESERVED_OFFSET_UM"]) * dbu)
pitch = round(float(settings["RESERVED_PITCH_UM"]) * dbu)
every = int(settings["RESERVED_EVERY"])
reserved = [die.xMin() + offset + index * pitch
            for index in range(0, (die.dx() - offset) // pitch + 1) if index % every == 0]

obstructions = [obstruction.getBBox() for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer() == reserved_layer]
uncovered = [track for track in reserved
             if not any(box.xMin() <= track <= box.xMax() and box.yMin() <= die.yMin()
                        and box.yMax() >= die.yMax() for box in obstructions)]
check(not uncovered, "obstruction over every reserved M7 track",
      f"{len(uncovered)} of {len(reserved)} uncovered")


def layer_shapes(net):
    """Layer and x extent of every wire and via shape of a special net."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                yield box.getTechLayer(), box.xMin(), box.xMax()
                continue
            via = box.getTechVia() or box.getBlockVia()
            x = box.getViaXY()[0]
            for shape in via.getBoxes():
                yield shape.getTechLayer(), x + shape.xMin(), x + shape.xMax()


on_reserved = []
half = reserved_layer.getWidth() // 2
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for layer, left, right in layer_shapes(net):
        if layer != reserved_layer:
            continue
        for track in reserved:
            if left < track + half and track - half < right:
                on_reserved.append(f"{net.getName()} at x={track / dbu:.3f}")
                break
check(not on_reserved, "no supply shape on a reserved M7 track", ", ".join(on_reserved[:5]))

# -----------------------------------------------------------------------------
# Scan substitution
# -----------------------------------------------------------------------------
hierarchy_path = options.hierarchy or os.path.join(os.path.dirname(options.placed), "synth_hierarchy.txt")
if not os.path.exists(hierarchy_path):
    raise SystemExit(f"check_floorplan: FAIL: {hierarchy_path} does not exist")
synchronizer_paths = [line.split()[0] for line in open(hierarchy_path) if line.split()[1] == "mxu_reset_sync"]
plain = [inst.getName().replace("\\", "") for inst in block.getInsts()
         if inst.getMaster().getName().startswith("DFF")]
stray = [name for name in plain if not any(name.startswith(path + "/") for path in synchronizer_paths)]
check(not stray, "every flip-flop but the reset synchronizers' is a scan flop",
      f"{len(stray)} left, e.g. {stray[:3]}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
for line in passed:
    print(f"pass  {line}")
for line in failures:
    print(f"FAIL  {line}")
print(f"{len(passed)} passed, {len(failures)} failed")

# Leaving at once keeps SWIG's leak notices for odb rectangles off the output
sys.stdout.flush()
os._exit(1 if failures else 0)
