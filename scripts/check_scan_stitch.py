# -----------------------------------------------------------------------------
# check_scan_stitch.py  Scan stitching leaves functional connections alone
# -----------------------------------------------------------------------------
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="database before stitching")
parser.add_argument("--after", required=True, help="database after stitching")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check_scan_stitch: cannot read {path}")
    return db.getChip().getBlock()


def source(iterm_or_bterm_net, skip_latch=True):
    """Driver of a net as (instance, pin), or the port's name."""
    net = iterm_or_bterm_net
    if net is None:
        return None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [(iterm.getInst().getName(), iterm.getMTerm().getName())
               for iterm in net.getITerms() if iterm.isOutputSignal()]
    return tuple(sorted(ports)) + tuple(sorted(drivers))


before = load(args.before)
after = load(args.after)
errors = []

# Cells: the same, plus the lockup latch
names_before = {inst.getName(): inst for inst in before.getInsts()}
names_after = {inst.getName(): inst for inst in after.getInsts()}
added = sorted(set(names_after) - set(names_before))
removed = sorted(set(names_before) - set(names_after))
for name in added:
    if not name.startswith("scan_lockup"):
        errors.append(f"cell added: {name}")
for name in removed:
    master = names_before[name].getMaster().getName()
    if not master.startswith("TIE"):
        errors.append(f"cell removed: {name} ({master})")

# Every input pin but SI keeps its driver
checked = 0
for name, inst in names_before.items():
    other = names_after.get(name)
    if other is None:
        continue
    if inst.getMaster().getName() != other.getMaster().getName():
        errors.append(f"{name}: master changed")
        continue
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if not iterm.isInputSignal() or pin == "SI":
            continue
        was = source(iterm.getNet())
        now = source(other.findITerm(pin).getNet())
        checked += 1
        if was != now:
            errors.append(f"{name}/{pin}: driver {was} became {now}")

# Output ports keep their drivers, scan outputs aside
for bterm in before.getBTerms():
    if bterm.getIoType() != "OUTPUT" or bterm.getName().startswith("scan_out"):
        continue
    now = after.findBTerm(bterm.getName())
    if now is None or source(bterm.getNet()) != source(now.getNet()):
        errors.append(f"output {bterm.getName()}: driver changed")

for line in errors[:20]:
    print(line)
print(f"{checked} input pins compared, {len(added)} cells added, {len(removed)} removed, "
      f"{len(errors)} differences")
if errors or checked == 0:
    print("check_scan_stitch: FAIL")
    sys.exit(1)
print("check_scan_stitch: PASS")
