# -----------------------------------------------------------------------------
# scan_cells.py  Scan equivalents of the ASAP7 flip-flops
# -----------------------------------------------------------------------------
import re

# Same function from D to QN, so a swap leaves the logic unchanged
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
}

# Reset synchronizers keep their flops with asynchronous reset
EXEMPT_MODULE = "mxu_reset_sync"

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
NAME = re.compile(r"^(\w+?)_(ASAP7_75t_\w+)$")


def is_storage(master):
    return bool(FLOP.match(master.getName()))


def is_scan(master):
    return master.getName().startswith("SDF")


def twin_name(master):
    cell, suffix = NAME.match(master.getName()).groups()
    twin = SCAN_TWIN.get(cell)
    return f"{twin}_{suffix}" if twin else None


def to_replace(block, hierarchy):
    """Flip-flops to become scan flops; fails on storage that has no scan twin."""
    chosen = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_storage(master) or is_scan(master):
            continue
        if hierarchy.inside(inst.getName(), EXEMPT_MODULE):
            continue
        if twin_name(master) is None:
            raise SystemExit(f"no scan twin for {inst.getName()} ({master.getName()})")
        chosen.append(inst)
    return chosen
