# -----------------------------------------------------------------------------
# check_layout.py  Layout rules that sign-off does not measure
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/check_layout.py --odb FILE
#         --timing FILE --settings flow/settings
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--timing", required=True, help="report_clock_latency output of the final layout")
parser.add_argument("--settings", required=True)
parser.add_argument("--max-slvt-pct", type=float, default=32.0)
parser.add_argument("--max-skew-pct", type=float, default=5.0)
parser.add_argument("--max-latency-pct", type=float, default=40.0)
parser.add_argument("--clocks", default="clk:1250,ring_clk:20000", help="name:period_ps,...")
parser.add_argument("--corners", default="slow,fast")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
settings = {}
with open(args.settings) as handle:
    for line in handle:
        match = re.match(r"^\s*([A-Z_]+)\s*[?:]?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
for key in ("RESERVED_LAYER", "RESERVED_OFFSET_UM", "RESERVED_PITCH_UM", "RESERVED_EVERY"):
    if key not in settings:
        sys.exit(f"check_layout: {args.settings} has no {key}")

for path in (args.odb, args.timing, args.settings):
    if not os.path.isfile(path):
        sys.exit(f"check_layout: no file {path}")
db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"check_layout: cannot read {args.odb}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
physical_only = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
cells = 0
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or physical_only.match(master.getName()):
        continue
    cells += 1
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt += 1
if cells == 0:
    fail("no standard cells in the database")
else:
    share = 100.0 * slvt / cells
    message = f"SLVT {slvt} of {cells} cells, {share:.1f}% (limit {args.max_slvt_pct}%)"
    (fail if share > args.max_slvt_pct else passed)(message)

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------
layer = tech.findLayer(settings["RESERVED_LAYER"])
if layer is None:
    sys.exit(f"check_layout: no layer {settings['RESERVED_LAYER']}")
offset = round(float(settings["RESERVED_OFFSET_UM"]) * dbu)
pitch = round(float(settings["RESERVED_PITCH_UM"]) * dbu) * int(settings["RESERVED_EVERY"])
half_width = layer.getWidth() // 2
first_centre = die.xMin() + offset


def on_reserved_track(x_min, x_max):
    # The nearest reserved centres on either side of the shape's left edge
    index = (x_min - first_centre + half_width) // pitch
    for centre in (first_centre + index * pitch, first_centre + (index + 1) * pitch):
        if x_min < centre + half_width and x_max > centre - half_width:
            return centre
    return None


hits = []


def inspect(box_layer, x_min, y_min, x_max, y_max, owner):
    if box_layer is None or box_layer.getName() != layer.getName():
        return 0
    centre = on_reserved_track(x_min, x_max)
    if centre is not None:
        hits.append(f"{owner} ({x_min / dbu:.3f} {y_min / dbu:.3f}) - ({x_max / dbu:.3f} {y_max / dbu:.3f})"
                    f" on the track at x = {centre / dbu:.3f}")
    return 1


def via_boxes(via, x, y, owner):
    count = 0
    for box in via.getBoxes():
        count += inspect(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, owner)
    return count


shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    bbox = via.getBBox()
                    shapes += via_boxes(via, shape.xMin() - bbox.xMin(), shape.yMin() - bbox.yMin(), f"net {net.getName()}")
                else:
                    shapes += inspect(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                      f"net {net.getName()}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes += via_boxes(via, x, y, f"supply {net.getName()}")
            else:
                shapes += inspect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  f"supply {net.getName()}")

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes += inspect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              f"pin {bterm.getName()}")

reserved_boxes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in reserved_boxes:
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        reserved_boxes[master.getName()] = [box for box in boxes
                                            if box.getTechLayer() is not None
                                            and box.getTechLayer().getName() == layer.getName()]
    transform = inst.getTransform()
    for box in reserved_boxes[master.getName()]:
        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        transform.apply(rect)
        shapes += inspect(box.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(),
                          f"cell {inst.getName()}")

if shapes == 0:
    print(f"note: no {layer.getName()} shape in the database")
for hit in hits[:20]:
    print(f"  {hit}")
message = f"{len(hits)} of {shapes} {layer.getName()} shapes on a reserved track"
(fail if hits else passed)(message)

# -----------------------------------------------------------------------------
# Clock skew and insertion delay
# -----------------------------------------------------------------------------
# The report has a row per clock and corner for the registers, and one for
# each bank clock pin. Bank rows are printed and not judged.
clocks = dict((name, float(period)) for name, period in (item.split(":") for item in args.clocks.split(",")))
corners = args.corners.split(",")
try:
    lines = open(args.timing).read().splitlines()
except OSError as error:
    sys.exit(f"check_layout: {error}")
if not lines or lines[0].split() != ["kind", "clock", "corner", "count", "min_ps", "max_ps", "mean_ps", "skew_ps"]:
    sys.exit(f"check_layout: {args.timing} is not a clock arrival report")

rows = {}
for line in lines[1:]:
    fields = line.split()
    if len(fields) != 8:
        sys.exit(f"check_layout: unreadable line in {args.timing}: {line}")
    kind, clock, corner = fields[:3]
    count = int(fields[3])
    low, high, mean, skew = (float(value) for value in fields[4:])
    if kind == "registers":
        rows[(clock, corner)] = (count, low, high, mean, skew)
    elif kind.startswith("bank:"):
        print(f"note: {kind[5:]} {clock} at {corner}: {mean:.1f} ps, not judged")
    else:
        sys.exit(f"check_layout: unknown row kind {kind} in {args.timing}")

for name, period in clocks.items():
    for corner in corners:
        if (name, corner) not in rows:
            fail(f"{name} at {corner}: no register arrivals in {args.timing}")
            continue
        count, low, high, mean, skew = rows[(name, corner)]
        skew_limit = args.max_skew_pct / 100.0 * period
        latency_limit = args.max_latency_pct / 100.0 * period
        message = (f"{name} at {corner}: {count} registers, insertion {high:.1f} ps (limit {latency_limit:.0f}),"
                   f" skew {skew:.1f} ps (limit {skew_limit:.1f})")
        (fail if count == 0 or high > latency_limit or skew > skew_limit else passed)(message)

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
# Ring inputs enter from the west and ring outputs leave to the east. The
# instruction and AXI4 ports sit on the south edge beside their units.
expected_sides = [
    (re.compile(r"^ring_in_"), "west"),
    (re.compile(r"^ring_out_"), "east"),
    (re.compile(r"^(axi_|instr_)"), "south"),
]


def side_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


port_faults = []
ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            sides.add(side_of(box))
    name = bterm.getName()
    if len(sides) != 1 or None in sides:
        port_faults.append(f"{name} on sides {sorted(str(side) for side in sides)}")
        continue
    for pattern, side in expected_sides:
        if pattern.match(name) and side not in sides:
            port_faults.append(f"{name} on the {sides.pop()} edge, not {side}")
            break
for fault in port_faults[:20]:
    print(f"  {fault}")
message = f"{len(port_faults)} of {ports} signal ports off their edge"
(fail if port_faults or ports == 0 else passed)(message)

# -----------------------------------------------------------------------------
# Bank orientation
# -----------------------------------------------------------------------------
# Fins and gates run one way across the die, so no bank turns by 90 degrees.
# Each bank's pin edge faces the die's vertical centre line.
allowed = {"R0", "MX", "MY", "R180"}
centre_x = (die.xMin() + die.xMax()) / 2
banks = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    banks += 1
    name = inst.getName()
    orient = inst.getOrient()
    if orient not in allowed:
        fail(f"{name} is placed {orient}")
        continue
    box = inst.getBBox()
    pins = [iterm.getAvgXY() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    pins = [point for point in pins if point[0]]
    pins_x = sum(point[1] for point in pins) / max(len(pins), 1)
    bank_x = (box.xMin() + box.xMax()) / 2
    facing = "east" if pins_x > bank_x else "west"
    wanted = "east" if bank_x < centre_x else "west"
    message = f"{name} {orient} at x = {box.xMin() / dbu:.3f}, pin edge faces {facing}"
    (fail if facing != wanted else passed)(message)
if banks == 0:
    fail("no bank in the database")

print(f"check_layout: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
