# -----------------------------------------------------------------------------
# check_layout.py  Layout rules that sign-off does not measure
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/check_layout.py --odb FILE
#         --timing FILE --lef FILE --settings flow/settings
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--timing", required=True, help="clock arrival report of the finish stage")
parser.add_argument("--lef", required=True, help="abstract of the block")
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
for key in ("RESERVED_LAYER", "RESERVED_OFFSET_UM", "RESERVED_PITCH_UM", "RESERVED_EVERY", "PLACE_DENSITY",
            "BANK_HALO_UM"):
    if key not in settings:
        sys.exit(f"check_layout: FAIL {args.settings} has no {key}")

# A missing report fails its own section, and the other sections still run.
if not os.path.isfile(args.odb):
    sys.exit(f"check_layout: FAIL no file {args.odb}")
db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"check_layout: FAIL cannot read {args.odb}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()

# -----------------------------------------------------------------------------
# Utilization and SLVT share
# -----------------------------------------------------------------------------
# Utilization is the standard-cell area over the core less the banks and
# their halos, as at the start of placement. Repair and the clock tree may
# raise it up to the placement density.
physical_only = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
halo = float(settings["BANK_HALO_UM"])
cells = 0
slvt = 0
cell_area = 0.0
keepout = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        keepout += (master.getWidth() / dbu + 2 * halo) * (master.getHeight() / dbu + 2 * halo)
        continue
    if master.getType() in physical_only:
        continue
    cells += 1
    cell_area += master.getWidth() * master.getHeight() / dbu**2
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt += 1
core = block.getCoreArea()
free_area = core.dx() * core.dy() / dbu**2 - keepout
if cells == 0 or free_area <= 0:
    fail(f"no standard cells or no free core area ({cells} cells, {free_area:.1f} um2)")
else:
    utilization = 100.0 * cell_area / free_area
    density = 100.0 * float(settings["PLACE_DENSITY"])
    message = f"utilization {utilization:.1f}% of {free_area:.1f} um2 (limit {density:.0f}%)"
    (fail if utilization > density else passed)(message)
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
# Reserved tracks in the abstract
# -----------------------------------------------------------------------------
# A reserved track is open when no shape of the abstract on its layer comes
# within the layer's spacing of a wire on the track. Every other track of the
# layer must lie under an obstruction over the full height.
def check_abstract():
    if not os.path.isfile(args.lef):
        fail(f"no abstract {args.lef}")
        return
    size = None
    section = None
    current = None
    rects = []
    for number, line in enumerate(open(args.lef), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] in ("PIN", "OBS"):
            section = words[0]
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif current == layer.getName() and words[0] in ("RECT", "POLYGON"):
            values = [word for word in words[1:] if word not in (";", "MASK")]
            if words[0] != "RECT" or len(values) != 4:
                fail(f"{args.lef} line {number}: unread {layer.getName()} shape: {line.strip()}")
                return
            x_min, y_min, x_max, y_max = (round(float(value) * dbu) for value in values)
            rects.append((section, min(x_min, x_max), min(y_min, y_max), max(x_min, x_max), max(y_min, y_max)))
    if size is None:
        fail(f"{args.lef} has no SIZE")
        return
    if size != (die.dx(), die.dy()):
        fail(f"abstract size {size[0] / dbu} x {size[1] / dbu} um differs from the die")
        return

    track_pitch = round(float(settings["RESERVED_PITCH_UM"]) * dbu)
    every = int(settings["RESERVED_EVERY"])
    keep_out = half_width + layer.getSpacing()
    blocked = []
    covered = 0
    tracks = 0
    index = 0
    while offset + index * track_pitch <= size[0]:
        centre = offset + index * track_pitch
        if index % every == 0:
            for section_name, x_min, y_min, x_max, y_max in rects:
                if x_min < centre + keep_out and x_max > centre - keep_out:
                    blocked.append(f"{section_name} ({x_min / dbu:.3f} {y_min / dbu:.3f}) - ({x_max / dbu:.3f}"
                                   f" {y_max / dbu:.3f}) over the reserved track at x = {centre / dbu:.3f}")
                    break
        else:
            tracks += 1
            if any(section_name == "OBS" and x_min <= centre - half_width and x_max >= centre + half_width
                   and y_min <= 0 and y_max >= size[1] for section_name, x_min, y_min, x_max, y_max in rects):
                covered += 1
        index += 1
    for hit in blocked[:20]:
        print(f"  {hit}")
    reserved = index - tracks
    message = f"abstract: {len(blocked)} of {reserved} reserved {layer.getName()} tracks under a shape"
    (fail if blocked or reserved == 0 else passed)(message)
    message = f"abstract: {covered} of {tracks} other {layer.getName()} tracks under an obstruction"
    (fail if covered != tracks or tracks == 0 else passed)(message)


check_abstract()

# -----------------------------------------------------------------------------
# Clock skew and insertion delay
# -----------------------------------------------------------------------------
# The report has a row per clock and corner for the registers, and one for
# each bank clock pin. Bank arrivals are printed and not judged, but every
# bank must have one at every corner.
def check_clocks():
    clocks = dict((name, float(period)) for name, period in (item.split(":") for item in args.clocks.split(",")))
    corners = args.corners.split(",")
    if not os.path.isfile(args.timing):
        fail(f"no clock report {args.timing}")
        return
    lines = open(args.timing).read().splitlines()
    if not lines or lines[0].split() != ["kind", "clock", "corner", "count", "min_ps", "max_ps", "mean_ps",
                                         "skew_ps"]:
        fail(f"{args.timing} is not a clock arrival report")
        return

    rows = {}
    bank_rows = set()
    for line in lines[1:]:
        fields = line.split()
        try:
            kind, clock, corner = fields[:3]
            count = int(fields[3])
            low, high, mean, skew = (float(value) for value in fields[4:])
        except ValueError:
            fail(f"unreadable line in {args.timing}: {line}")
            return
        if kind == "registers":
            rows[(clock, corner)] = (count, low, high, mean, skew)
        elif kind.startswith("bank:"):
            print(f"note: {kind[5:]} {clock} at {corner}: {mean:.1f} ps, not judged")
            bank_rows.add((kind[5:].rsplit("/", 1)[0], corner))
        else:
            fail(f"unknown row kind {kind} in {args.timing}")
            return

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

    banks = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    missing = [f"{bank} at {corner}" for bank in banks for corner in corners if (bank, corner) not in bank_rows]
    message = f"{len(banks) * len(corners) - len(missing)} of {len(banks) * len(corners)} bank clock arrivals reported"
    (fail if missing or not banks else passed)(message + (f", none for {', '.join(missing[:8])}" if missing else ""))


check_clocks()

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
