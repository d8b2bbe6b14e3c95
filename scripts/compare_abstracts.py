#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_abstracts.py  Pins and obstructions of two LEF abstracts
# -----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="compare the pins and obstructions of two LEF macros")
parser.add_argument("reference", help="abstract of the 800 MHz block")
parser.add_argument("candidate", help="abstract to compare with it")
args = parser.parse_args()

RECT = re.compile(r"^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$")


def nanometres(text):
    return round(float(text) * 1000)


# Shapes as (owner, layer, x1, y1, x2, y2), owner a pin name or OBS
def read(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    shapes = set()
    facts = {}
    owner = None
    layer = None
    for number, raw in enumerate(handle, 1):
        line = raw.strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            facts["SIZE"] = " ".join(words[1:])
        elif words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "END" and len(words) == 2 and words[1] == owner:
            owner = None
        elif words[0] == "END" and len(words) == 1 and owner == "OBS":
            owner = None
        elif owner and words[0] in ("DIRECTION", "USE"):
            facts[(owner, words[0])] = words[1]
        elif owner and words[0] == "LAYER":
            layer = words[1]
        elif owner and words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed shape: {line}")
            shapes.add((owner, layer, *(nanometres(value) for value in match.groups())))
        elif owner and words[0] == "POLYGON":
            sys.exit(f"{path}:{number}: polygons are not compared: {line}")
    if "SIZE" not in facts or not shapes:
        sys.exit(f"{path}: no macro size or no shapes")
    return facts, shapes


reference_facts, reference_shapes = read(args.reference)
candidate_facts, candidate_shapes = read(args.candidate)

differences = []
for key in sorted(set(reference_facts) | set(candidate_facts), key=str):
    if reference_facts.get(key) != candidate_facts.get(key):
        differences.append(f"{key}: {reference_facts.get(key)} against {candidate_facts.get(key)}")
for shape in sorted(reference_shapes - candidate_shapes):
    differences.append(f"only in {args.reference}: {shape}")
for shape in sorted(candidate_shapes - reference_shapes):
    differences.append(f"only in {args.candidate}: {shape}")

pins = len({shape[0] for shape in reference_shapes} - {"OBS"})
obstructions = sum(1 for shape in reference_shapes if shape[0] == "OBS")
print(f"{args.reference}: {pins} pins, {len(reference_shapes) - obstructions} pin shapes, {obstructions} obstructions")
if differences:
    for line in differences[:40]:
        print(line)
    print(f"FAIL: {len(differences)} differences")
    sys.exit(1)
print(f"PASS: {args.candidate} has the same size, pins and obstructions")
