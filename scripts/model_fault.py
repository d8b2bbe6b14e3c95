# -----------------------------------------------------------------------------
# model_fault.py  Timing model with one optimistic input arc
# -----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import views_model

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--ports", required=True, help="port slack of the block")
parser.add_argument("--shift-ps", type=float, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The input with the least setup slack sets its group's worst figure
ports = views_model.read_ports(arguments.ports)
inputs = {port: figures for port, figures in ports.items() if figures[0] == "in" and figures[1] is not None}
if not inputs:
    raise SystemExit("model_fault: no input with a setup figure")
port = min(inputs, key=lambda name: inputs[name][1])

with open(arguments.model) as model:
    text = model.read()
library = text[text.index("library"):].split("(", 1)[1].split(")", 1)[0].strip()
faulty = views_model.write_model(text, {port: (arguments.shift_ps, 0.0)}, False, library)
if faulty == text:
    raise SystemExit(f"model_fault: {port} has no setup arc in {arguments.model}")
with open(arguments.out, "w") as out:
    out.write(faulty)
print(port)
