#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_design.py  Design description of a speed grade
# -----------------------------------------------------------------------------
# The bench runs at the grade's period, and power takes its activity from it.
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="design.json at a grade's core period")
parser.add_argument("source", help="design.json of the 800 MHz block")
parser.add_argument("period_ps", type=int, help="core clock period of the grade, ps")
parser.add_argument("target", help="design description to write")
parser.add_argument("--clock", default="clk", help="core clock port")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"{args.source}: {len(clocks)} clocks on port {args.clock}, not one")
clocks[0]["period_ns"] = args.period_ps / 1000.0
clocks[0]["target_ns"] = args.period_ps / 1000.0

with open(args.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"wrote {args.target}: {args.clock} at {args.period_ps / 1000.0} ns")
