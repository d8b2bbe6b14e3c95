# -----------------------------------------------------------------------------
# place_guides.py  Placement regions of units that the placer scatters
# -----------------------------------------------------------------------------
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings
from hierarchy import Hierarchy

build = os.environ["FLOW_BUILD"]
settings = flow_settings.read()

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
hierarchy = Hierarchy(f"{build}/synth_hierarchy.txt")
halo = round(flow_settings.number(settings, "BANK_HALO_UM") * dbu)


def fail(message):
    raise SystemExit(f"place_guides: {message}")


# Inner area of the U, between the bank columns and below the north banks
core = block.getCoreArea()
banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west = max(box.xMax() for box in banks if box.xMin() == core.xMin()) + halo
east = min(box.xMin() for box in banks if box.xMax() >= core.xMax() - dbu) - halo
north_banks = [box for box in banks if box.xMin() > core.xMin() and box.xMax() < core.xMax() - dbu]
top = min(box.yMin() for box in north_banks) - halo
bottom = core.yMin()


def members(module):
    found = hierarchy.instances(block, module)
    if not found:
        fail(f"no instance of {module}")
    return found


def area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def under(path):
    found = [inst for inst in block.getInsts() if inst.getName().startswith(path + "/")]
    if not found:
        fail(f"no instance under {path}")
    return found


def band(name, insts, x1, y1, x2, y2):
    """Inclusive region inside the U holding every instance of a unit."""
    if x1 < west or x2 > east or y1 < bottom or y2 > top:
        fail(f"region {name} does not fit inside the banks")
    return region(name, insts, x1, y1, x2, y2)


def region(name, insts, x1, y1, x2, y2):
    """Inclusive region holding every instance of a unit."""
    fence = odb.dbRegion_create(block, name)
    fence.setRegionType("INCLUSIVE")
    odb.dbBox_create(fence, x1, y1, x2, y2)
    group = odb.dbGroup_create(fence, name)
    for inst in insts:
        group.addInst(inst)
    return f"{name:<10} {len(insts):>6} cells  ({x1 / dbu:7.2f} {y1 / dbu:7.2f}) to ({x2 / dbu:7.2f} {y2 / dbu:7.2f})"


def guide(name, insts, centre_x, centre_y, density):
    """Square region around a point, sized for the given density."""
    side = int(math.sqrt(area(insts) / density))
    x1 = min(max(centre_x - side // 2, west), east - side)
    y1 = min(max(centre_y - side // 2, bottom), top - side)
    return band(name, insts, x1, y1, x1 + side, y1 + side), (x1, y1, x1 + side, y1 + side)


# The placer spreads the lanes towards the west and south banks. Every operand
# comes from the read adapters around the U, so the lanes go to its centre.
line, lane_box = guide("fma_lanes", members("mxu_fma_lane"), (west + east) // 2, (bottom + top) // 2,
                      flow_settings.number(settings, "LANE_GUIDE_DENSITY"))
lines = [line]

# Divider and copy engine take the band between the lanes and the north
# banks, which leaves the read adapters and the write scatter beside the banks.
band_bottom = lane_box[3]
band_height = top - band_bottom
density = flow_settings.number(settings, "BAND_GUIDE_DENSITY")
divider = members("mxu_divider")
copy = members("mxu_copy")
divider_width = int(area(divider) / density / band_height)
copy_width = int(area(copy) / density / band_height)
start = (west + east) // 2 - (divider_width + copy_width) // 2
lines.append(band("divider", divider, start, band_bottom, start + divider_width, top))
lines.append(band("copy", copy, start + divider_width, band_bottom, start + divider_width + copy_width, top))

# The ring node sits at the south-west corner of the centre, next to its pins
lines.append(guide("ring_node", members("mxu_ring_node"), west, bottom,
                   flow_settings.number(settings, "RING_GUIDE_DENSITY"))[0])

# Each read adapter takes the pocket between a bank column and the north
# banks. Spread over both sides of bank 4, adapter 0 had its own nets cross
# the bank on M6, the only free horizontal layer there, and global routing
# overflowed over it.
north_left = min(box.xMin() for box in north_banks) - halo
north_right = max(box.xMax() for box in north_banks) + halo
lines.append(region("adapter1", under("u_cache/u_read_adapter1"), west, top, north_left, core.yMax()))
lines.append(region("adapter0", under("u_cache/u_read_adapter0"), north_right, top, east, core.yMax()))

design.writeDb(f"{build}/guided.odb")
with open(f"{build}/place_guides.rpt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
