#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift through every chain of the netlist
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--balance-pct", type=float, default=1.0)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
model_dir = os.path.join(platform, "verilog/stdcell")
cell_models = [os.path.join(model_dir, name) for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v")]


def stop(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


for path in [args.netlist] + cell_models:
    if not os.path.isfile(path):
        stop(f"no file {path}")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
text = open(args.netlist).read()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance_statement = re.compile(r"(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
keywords = ("module", "input", "output", "wire", "inout", "reg")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


instances = {}
drivers = {}
aliases = {}
module_match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
if not module_match:
    stop(f"module {args.top} not in {args.netlist}")
body = module_match.group(1)
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    match = re.match(r"assign\s+(" + identifier + r"(?:\s*\[\d+\])?)\s*=\s*(" + identifier + r"(?:\s*\[\d+\])?)\s*$",
                     statement)
    if match:
        aliases[clean(match.group(1)).replace(" ", "")] = clean(match.group(2)).replace(" ", "")
        continue
    match = instance_statement.match(statement)
    if not match or match.group(1) in keywords:
        continue
    cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
        pins[pin] = clean(net).replace(" ", "")
    instances[name] = (cell, pins)

# One driver a net, from a cell output or an assign
outputs = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs and net:
            if net in drivers:
                stop(f"net {net} is driven by {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
for net in aliases:
    if net in drivers:
        stop(f"net {net} is driven by {drivers[net][0]} and by an assign")


def driver_of(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net, drivers.get(net)


# -----------------------------------------------------------------------------
# Chains, traced from scan_out back to scan_in
# -----------------------------------------------------------------------------
# Buffers and inverters pass the chain. A scan flip-flop adds one stage and,
# with its QN output, one inversion. A latch (lockup) passes without a stage.
def trace(chain):
    net, found = driver_of(f"scan_out[{chain}]")
    length = 0
    inversions = 0
    cells = []
    while True:
        if net == f"scan_in[{chain}]":
            return length, inversions % 2, cells
        if found is None:
            stop(f"chain {chain}: net {net} has no driver in the netlist")
        name, pin = found
        cell, pins = instances[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if re.match(r"^(BUF|HB)", base):
            net = pins.get("A")
        elif re.match(r"^INV", base):
            net = pins.get("A")
            inversions += 1
        elif re.match(r"^SDF[HL]", base):
            length += 1
            inversions += 1 if pin == "QN" else 0
            cells.append(name)
            net = pins.get("SI")
        elif re.match(r"^(DLL|DHL)", base):
            net = pins.get("D")
        else:
            stop(f"chain {chain}: {name} ({cell}) lies on the chain")
        if net is None:
            stop(f"chain {chain}: {name} has no input connection")
        net, found = driver_of(net)
        if length > len(instances):
            stop(f"chain {chain}: loop through {name}")


chains = [trace(chain) for chain in range(args.chains)]
lengths = [length for length, _, _ in chains]
for chain, (length, inverted, _) in enumerate(chains):
    print(f"chain {chain}: {length} scan flip-flops, {'inverting' if inverted else 'non-inverting'}")
if min(lengths) == 0:
    stop("a chain has no scan flip-flop")
spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
if spread > args.balance_pct:
    stop(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}% (limit {args.balance_pct}%)")
flops = sum(lengths)
members = set(cell for _, _, cells in chains for cell in cells)
if len(members) != flops:
    stop("a flip-flop sits on two chains")
scan_cells = set(name for name, (cell, _) in instances.items() if re.match(r"^SDF[HL]", cell))
if members != scan_cells:
    stop(f"{len(scan_cells - members)} scan flip-flops on no chain, such as {sorted(scan_cells - members)[:3]}")

# -----------------------------------------------------------------------------
# Cone of the chains
# -----------------------------------------------------------------------------
# In shift every scan flip-flop takes SI, so logic that reaches only D inputs
# cannot change what leaves a chain. The simulation keeps the cells that drive
# a chain, a clock pin or a scan enable. A flip-flop whose SE is wrong then
# captures an undriven D and passes X.
kept = set(scan_cells)
queue = [f"scan_out[{chain}]" for chain in range(args.chains)]
for name in scan_cells:
    queue += [instances[name][1].get(pin) for pin in ("CLK", "SE", "SI")]
while queue:
    _, found = driver_of(queue.pop())
    if found is None or found[0] in kept:
        continue
    kept.add(found[0])
    queue += [net for pin, net in instances[found[0]][1].items() if pin not in outputs and net]
print(f"{len(kept)} of {len(instances)} cells drive a chain, a clock pin or a scan enable")

# -----------------------------------------------------------------------------
# Netlist for simulation
# -----------------------------------------------------------------------------
# Cells are the kit's RVT models, read in place. Every flavour has the same
# function, so the netlist is renamed to RVT in a work copy.
os.makedirs(args.work, exist_ok=True)
statements = []
for statement in body.split(";"):
    match = instance_statement.match(statement.strip())
    if match and match.group(1) not in keywords and clean(match.group(2)) not in kept:
        continue
    statements.append(statement)
netlist = f"module {args.top}" + ";".join(statements) + "endmodule\n"
netlist = re.sub(r"_ASAP7_75t_(L|SL|R)\b", "_ASAP7_75t_R", netlist)

# An instance that shares a net's name makes the netlist illegal Verilog, and
# Icarus stops on it. Such instances get a prefix in the work copy only.
nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(" + identifier + r")\s*;", body, re.M))
clashes = set(clean(name) for name in instances) & set(clean(net) for net in nets)
if clashes:
    print(f"note: {len(clashes)} instances share a net's name ({', '.join(sorted(clashes)[:3])}, ...),"
          " renamed in the work copy")

    def prefixed(match):
        name = match.group(2)
        if clean(name) in clashes:
            name = "\\cell_" + name[1:] if name.startswith("\\") else "cell_" + name
        return match.group(1) + name + match.group(3)

    netlist = re.sub(r"^(\s*\w+\s+)(" + identifier + r")(\s*\()", prefixed, netlist, flags=re.M)

# Each register's output gets 20 ps through a wrapper around the kit's model.
# With zero delays everywhere, a capture behind more clock buffers than its
# launch would take the new value and skip a stage.
model_ports = {}
for model in cell_models:
    for name, port_list in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", open(model).read(), re.M):
        model_ports[name] = [port.strip() for port in port_list.split(",")]
registers = sorted(set(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) for cell, _ in instances.values()
                       if re.match(r"^(SDF|DFF|DHL|DLL)", cell)))
wrappers = []
for cell in registers:
    if cell not in model_ports:
        stop(f"no kit model for {cell}")
    pins = model_ports[cell]
    delayed = [pin for pin in pins if pin in ("Q", "QN")]
    lines = [f"module {cell}_delayed (" + ", ".join(pins) + ");"]
    for pin in pins:
        lines.append(f"  {'output' if pin in delayed else 'input'} {pin};")
    for pin in delayed:
        lines.append(f"  wire {pin}_now;")
        lines.append(f"  assign #0.02 {pin} = {pin}_now;")
    connections = ", ".join(f".{pin}({pin}_now)" if pin in delayed else f".{pin}({pin})" for pin in pins)
    lines.append(f"  {cell} model ({connections});")
    lines.append("endmodule")
    wrappers.append("\n".join(lines))
    netlist = re.sub(r"(^|\s)" + re.escape(cell) + r"(\s)", r"\1" + cell + r"_delayed\2", netlist)
with open(os.path.join(args.work, "netlist.v"), "w") as handle:
    handle.write(netlist)
with open(os.path.join(args.work, "registers.v"), "w") as handle:
    handle.write("`timescale 1ns/1ps\n" + "\n".join(wrappers) + "\n")

ports = {}
for direction, width, name in re.findall(r"\b(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", body):
    ports[name] = (direction, int(width) + 1 if width else 1)
for needed in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out", "rst_n", "ring_rst_n"):
    if needed not in ports:
        stop(f"{args.top} has no port {needed}")

macros = sorted(set(cell for cell, _ in instances.values() if not re.search(r"_ASAP7_75t_\w+$", cell)))
random.seed(args.seed)
cycles = max(lengths) + 64
patterns = [[random.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
with open(os.path.join(args.work, "patterns.txt"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

# The banks lie on no chain and are disabled in test mode. A stub with the
# ports of the kit's LEF drives X on every output.
macro_ports = {}
for macro in macros:
    lef = os.path.join(platform, "lef", f"{macro}.lef")
    if not os.path.isfile(lef):
        stop(f"no LEF for {macro}")
    found = {}
    for pin, direction in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", open(lef).read()):
        match = re.match(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        if base in ("VDD", "VSS"):
            continue
        width = found.get(base, (direction, 0))[1]
        found[base] = (direction, max(width, (index or 0) + 1))
    macro_ports[macro] = found

with open(os.path.join(args.work, "stubs.v"), "w") as handle:
    for macro, found in macro_ports.items():
        handle.write(f"module {macro} (" + ", ".join(found) + ");\n")
        for pin, (direction, width) in found.items():
            kind = "output" if direction == "OUTPUT" else "input"
            handle.write(f"  {kind} [{width - 1}:0] {pin};\n")
            if kind == "output":
                handle.write(f"  assign {pin} = {{{width}{{1'bx}}}};\n")
        handle.write("endmodule\n")

inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
outputs_list = [name for name, (direction, _) in ports.items() if direction == "output"]
period = 10.0
tb = [
    "`timescale 1ns/1ps",
    "module scan_shift_tb;",
]
for name in inputs:
    width = ports[name][1]
    tb.append(f"  reg [{width - 1}:0] {name};")
for name in outputs_list:
    width = ports[name][1]
    tb.append(f"  wire [{width - 1}:0] {name};")
tb.append(f"  {args.top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
tb += [
    f"  reg [{args.chains - 1}:0] pattern [0:{cycles - 1}];",
    "  integer cycle, out;",
    "  initial begin",
    f"    $readmemb(\"{os.path.abspath(os.path.join(args.work, 'patterns.txt'))}\", pattern);",
    f"    out = $fopen(\"{os.path.abspath(os.path.join(args.work, 'scan_out.txt'))}\", \"w\");",
]
high = ("scan_en", "test_mode", "rst_n", "ring_rst_n")
for name in inputs:
    width = ports[name][1]
    tb.append(f"    {name} = {width}'b{('1' if name in high else '0') * width};")
tb += [
    f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    "      scan_in = pattern[cycle];",
    f"      #{period / 2};",
    "      $fdisplay(out, \"%b\", scan_out);",
    "      clk = 1; ring_clk = 1;",
    f"      #{period / 2};",
    "      clk = 0; ring_clk = 0;",
    "    end",
    "    $fclose(out);",
    "    $finish;",
    "  end",
    "endmodule",
]
with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as handle:
    handle.write("\n".join(tb) + "\n")

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
binary = os.path.abspath(os.path.join(args.work, "scan_shift.vvp"))
command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
           os.path.join(args.work, "scan_shift_tb.v"), os.path.join(args.work, "netlist.v"),
           os.path.join(args.work, "stubs.v"), os.path.join(args.work, "registers.v")] + cell_models
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(args.work, "build.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
errors = [line for line in result.stderr.splitlines()
          if "error" in line.lower() and "sorry" not in line.lower()]
if result.returncode != 0 or errors:
    stop(f"Icarus could not build the testbench, see {args.work}/build.log")
try:
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout,
                            cwd=args.work)
except subprocess.TimeoutExpired:
    stop(f"simulation ran over {args.timeout} s")
with open(os.path.join(args.work, "run.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0:
    stop(f"simulation ended with {result.returncode}, see {args.work}/run.log")

observed = open(os.path.join(args.work, "scan_out.txt")).read().split()
if len(observed) != cycles:
    stop(f"{len(observed)} of {cycles} cycles recorded")

# -----------------------------------------------------------------------------
# Each pattern must leave its chain after exactly the chain's length
# -----------------------------------------------------------------------------
# Bit i of a recorded word is scan_out[i]; the file's words read MSB first.
failed = 0
for chain, (length, inverted, _) in enumerate(chains):
    stream = [word[len(word) - 1 - chain] for word in observed]
    expected = [str(bit ^ inverted) for bit in patterns[chain]]
    window = range(length, cycles)
    matches = all(stream[cycle] == expected[cycle - length] for cycle in window)
    early = all(stream[cycle] == expected[cycle - length + 1] for cycle in window)
    late = all(stream[cycle] == expected[cycle - length - 1] for cycle in window if cycle - length - 1 >= 0)
    # Registers start unknown, so nothing known may leave a chain before its
    # length.
    known = [cycle for cycle in range(length) if stream[cycle] in "01"]
    if matches and not early and not late and not known:
        print(f"chain {chain}: pattern out after {length} cycles, as traced")
    else:
        failed += 1
        shifts = [shift for shift in range(0, cycles - 16)
                  if all(stream[cycle] == expected[cycle - shift] for cycle in range(shift, cycles))]
        print(f"chain {chain}: FAIL pattern not out after {length} cycles (it matches after {shifts[:4]},"
              f" first known bit at cycle {known[0] if known else None})")
if failed:
    stop(f"{failed} of {args.chains} chains")
print(f"scan_shift_sim: PASS {args.chains} chains, {flops} scan flip-flops")
