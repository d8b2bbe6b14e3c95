# -----------------------------------------------------------------------------
# views_model.py  Late and early timing models matched to the block
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "three_state_enable", "three_state_disable"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}

TOKEN = re.compile(r'(?P<group>[A-Za-z_]\w*)\s*\((?P<argument>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<values>values\s*\((?P<numbers>[^)]*)\)\s*;)'
                   r'|timing_type\s*:\s*(?P<timing_type>\w+)\s*;'
                   r'|(?P<comment>/\*.*?\*/)', re.S)


def fail(message):
    raise SystemExit(f"views_model: {message}")


# -----------------------------------------------------------------------------
# Tables of the model
# -----------------------------------------------------------------------------
def tables(text):
    """Each values() of a timing table: (start, end, pin, timing type, table)."""
    stack = []
    found = []
    for match in TOKEN.finditer(text):
        if match.group("group"):
            stack.append([match.group("group"), match.group("argument").strip().strip('"'), None])
        elif match.group("close"):
            if not stack:
                fail(f"unbalanced brace at offset {match.start()}")
            stack.pop()
        elif match.group("timing_type"):
            if not stack or stack[-1][0] != "timing":
                fail(f"timing_type outside a timing group at offset {match.start()}")
            stack[-1][2] = match.group("timing_type")
        elif match.group("values"):
            names = [entry[0] for entry in stack]
            if "timing" not in names or "pin" not in names:
                continue
            pin = stack[names.index("pin")][1]
            timing_type = stack[names.index("timing")][2]
            if timing_type is None:
                fail(f"table of pin {pin} before its timing_type")
            found.append((match.start("numbers"), match.end("numbers"), pin, timing_type, stack[-1][0]))
    if stack:
        fail("the model ends inside a group")
    return found


def shift_numbers(field, shift):
    rows = re.findall(r'"([^"]*)"', field)
    if not rows:
        fail(f"cannot read the table values {field!r}")
    shifted = []
    for row in rows:
        numbers = [float(item) for item in row.replace(" ", "").split(",") if item]
        shifted.append('"' + ", ".join(f"{number + shift:.5f}" for number in numbers) + '"')
    return ", ".join(shifted)


def write_model(text, shifts, early, library):
    """The model with every arc moved by its pin's shift."""
    edits = []
    for start, end, pin, timing_type, table in tables(text):
        setup, hold = shifts.get(pin, (0.0, 0.0))
        if table in CONSTRAINT_TABLES and timing_type in SETUP_TYPES:
            shift = setup
        elif table in CONSTRAINT_TABLES and timing_type in HOLD_TYPES:
            shift = hold
        elif table in DELAY_TABLES and timing_type in DELAY_TYPES:
            shift = -hold if early else setup
        else:
            continue
        if shift:
            edits.append((start, end, shift_numbers(text[start:end], shift)))
    for start, end, replacement in reversed(edits):
        text = text[:start] + replacement + text[end:]
    renamed, count = re.subn(r'^library\s*\(\s*\w+\s*\)', f"library ({library})", text, count=1, flags=re.M)
    if count != 1:
        fail("no library group in the model")
    return renamed


# -----------------------------------------------------------------------------
# Port tables
# -----------------------------------------------------------------------------
def read_ports(path):
    """{port: (direction, setup, hold)} in ps, None where unconstrained."""
    ports = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "group", "direction", "setup_ps", "hold_ps"]:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"{path}: cannot read line {line!r}")
            port, _, direction, setup, hold = (field.strip() for field in fields)
            figures = tuple(None if value == "none" else float(value) for value in (setup, hold))
            if port in ports:
                previous = ports[port][1:]
                figures = tuple(value if other is None else other if value is None else min(value, other)
                                for value, other in zip(figures, previous))
            ports[port] = (direction,) + figures
    if not ports:
        fail(f"{path} holds no port")
    return ports


def differences(model, block):
    """Model slack less block slack for each port and check, in ps."""
    result = {}
    for port, (direction, *reference) in block.items():
        if port not in model:
            fail(f"{port} is not timed in the model")
        measured = model[port][1:]
        pair = []
        for check, have, want in zip(("setup", "hold"), measured, reference):
            if have is None and want is None:
                pair.append(0.0)
            elif have is None or want is None:
                fail(f"{check} of {port} is constrained in only one of block and model")
            else:
                pair.append(have - want)
        result[port] = (direction, *pair)
    extra = set(model) - set(block)
    if extra:
        fail(f"ports timed in the model only: {sorted(extra)[:5]}")
    return result


def measure(late, early, corner, work):
    table = os.path.join(work, f"model_{corner}.ports")
    environment = dict(os.environ, VIEW_CORNER=corner, MODEL_LATE=late, MODEL_EARLY=early,
                       WORK=work, PORT_TABLE=table)
    command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit",
               os.path.join(os.environ["FLOW_DIR"], "scripts", "views_model_measure.tcl")]
    log = os.path.join(work, f"model_{corner}_measure.log")
    with open(log, "w") as output:
        if subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode:
            fail(f"the measurement failed, see {log}")
    return read_ports(table)


# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------
def header(raw_header, name, kind, corner_text, rounds, residual, shifts, block):
    lines = [f" * {name}  {kind.capitalize()} timing model of hillstar_mxu at {corner_text}", " *",
             " * Generated by flow/scripts/views_model.py from the model that",
             " * flow/scripts/views.tcl wrote with write_timing_model. Do not edit.", " *"]
    if kind == "late":
        lines += [" * Read it for setup (read_liberty -max), with the early model of this",
                  " * corner for hold (read_liberty -min). Its clock-to-output arcs hold the",
                  " * late paths and are not safe for hold."]
    else:
        lines += [" * Read it for hold (read_liberty -min), with the late model of this",
                  " * corner for setup (read_liberty -max). Its clock-to-output arcs hold the",
                  " * early paths and are not safe for setup."]
    lines += [" *",
              " * write_timing_model leaves out the timing derates, keeps one",
              " * clock-to-output arc for each output, from the late path, and times the",
              " * ports without driving cells. Each arc of a port was therefore moved by",
              " * one offset, so that the port's slack in a wrapper under the functional",
              " * constraints of this corner equals the block's own slack under the same",
              " * constraints (derates, driving cells and loads included):",
              " *   setup and recovery arcs of inputs by the setup difference,",
              " *   hold and removal arcs of inputs by the hold difference,",
              " *   clock-to-output arcs by the setup difference in the late model and",
              " *   by the hold difference, from the early path, in the early model.",
              " * Transition tables and the clock tree arcs are those of write_timing_model.",
              f" * {len([port for port in shifts if any(shifts[port])])} ports moved in {rounds} rounds;"
              f" the largest remaining difference is {residual:.3f} ps.",
              " * Offsets in ps by port group (setup, hold), smallest and largest:"]
    groups = {}
    for port, (setup, hold) in shifts.items():
        group = block.get(port, "")
        entry = groups.setdefault(group, [setup, setup, hold, hold])
        entry[0] = min(entry[0], setup)
        entry[1] = max(entry[1], setup)
        entry[2] = min(entry[2], hold)
        entry[3] = max(entry[3], hold)
    for group in sorted(groups):
        low_setup, high_setup, low_hold, high_hold = groups[group]
        lines.append(f" *   {group:<18} {low_setup:8.2f} {high_setup:8.2f}   {low_hold:8.2f} {high_hold:8.2f}")
    body = [line for line in raw_header.splitlines() if line.startswith(" *") and line.strip() != "*/"][1:]
    while body and body[0].strip() == "*":
        body.pop(0)
    return "/*\n" + "\n".join(lines + [" *"] + body) + "\n */\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--raw", required=True)
    parser.add_argument("--block", required=True, help="port slack of the block")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--residual-ps", type=float, default=0.01)
    arguments = parser.parse_args()

    with open(arguments.raw) as model:
        raw = model.read()
    match = re.match(r"\s*(/\*.*?\*/)\s*", raw, re.S)
    if not match:
        fail(f"{arguments.raw} has no header comment")
    raw_header, raw_body = match.group(1), raw[match.end():]
    block = read_ports(arguments.block)
    group_of = {}
    with open(arguments.block) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            group_of[fields[0]] = fields[1]
    os.makedirs(arguments.work, exist_ok=True)
    corner_text = {"slow": "SS, 0.63 V, 100 C", "fast": "FF, 0.77 V, 0 C"}[arguments.corner]
    top = f"hillstar_mxu_{arguments.corner}"

    # Offsets move each arc until its port agrees with the block
    shifts = {port: (0.0, 0.0) for port in block}
    late_path = os.path.join(arguments.work, f"{top}_late.lib")
    early_path = os.path.join(arguments.work, f"{top}_early.lib")
    residual = None
    for round_number in range(1, arguments.rounds + 1):
        with open(late_path, "w") as out:
            out.write(write_model(raw_body, shifts, False, f"{top}_late"))
        with open(early_path, "w") as out:
            out.write(write_model(raw_body, shifts, True, f"{top}_early"))
        difference = differences(measure(late_path, early_path, arguments.corner, arguments.work), block)
        residual = max(max(abs(setup), abs(hold)) for _, setup, hold in difference.values())
        worst = max(difference, key=lambda port: max(abs(difference[port][1]), abs(difference[port][2])))
        print(f"round {round_number}: largest difference {residual:.3f} ps at {worst}")
        if residual <= arguments.residual_ps:
            break
        shifts = {port: (shifts[port][0] + difference[port][1], shifts[port][1] + difference[port][2])
                  for port in shifts}
    else:
        fail(f"the models still differ by {residual:.3f} ps after {arguments.rounds} rounds")

    for kind, path, target in (("late", late_path, arguments.late), ("early", early_path, arguments.early)):
        with open(path) as model:
            body = model.read()
        with open(target, "w") as out:
            out.write(header(raw_header, os.path.basename(target), kind, corner_text,
                             round_number, residual, shifts, group_of))
            out.write(body)
        print(f"wrote {target}")


if __name__ == "__main__":
    main()
