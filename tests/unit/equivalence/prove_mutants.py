#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_mutants.py  Equivalence proofs of the surviving RTL mutants
# ----------------------------------------------------------------------------
"""Proves each mutant equivalent to the RTL, or shows that it differs.

Each mutant copies one RTL file, applies text edits that must each match
once, and renames the module. Yosys builds a miter of the RTL and the mutant,
and SymbiYosys runs abc pdr on it with every clock gate and latch modelled
(multiclock), every register starting at zero and test_enable held low. Only
a complete proof counts as equivalent. A counterexample, a time-out or any
other end is reported and makes the script exit non-zero unless the mutant
is listed as one that must differ.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

# ============================================================================
# Mutants
# ============================================================================

DIVIDER_RESET = ("      a_waiting <= 1'b0;\n      b_waiting <= 1'b0;\n    end else begin",
                 "      a_waiting <= 1'b0;\n      b_waiting <= 1'b1;\n    end else begin")

# The inverted register output also feeds the hold path of step_k, so every
# cycle that does not load step_k inverts its bit 0.
STEP_K_READ = [
    ("  assign k_next             = step_k + 6'(step_real_end);",
     "  logic [5:0] step_k_seen;\n  assign step_k_seen = step_k ^ 6'd1;\n"
     "  assign k_next             = step_k_seen + 6'(step_real_end);"),
    ("(step_k + 6'd1 == last_k)", "(step_k_seen + 6'd1 == last_k)"),
]
STEP_K_HOLD = [
    ("      tile_open <= 1'b0;\n      seq_col   <= '0;",
     "      step_k    <= step_k_seen;\n      tile_open <= 1'b0;\n      seq_col   <= '0;"),
    ("        step_valid <= 1'b0;\n        tile_open  <= 1'b0;",
     "        step_valid <= 1'b0;\n        tile_open  <= 1'b0;\n        step_k     <= step_k_seen;"),
    ("      phase      <= phase + 3'd1;",
     "      phase      <= phase + 3'd1;\n      step_k     <= step_k_seen;"),
]

# The miter of the whole sequencer does not finish, so the mutant's step_k is
# modelled beside the RTL's instead, from the RTL's own controls. step_k is
# read only through k_next and k_next_last, both used only when a step of an
# open tile ends, so agreement there keeps every other register equal.
STEP_K_SHADOW_TEXT = """
  // mutant step_k
  logic [5:0] mutant_k;
  logic [5:0] mutant_k_seen;
  logic       k_read;

  assign mutant_k_seen = mutant_k ^ 6'd1;
  assign k_read        = rst_n & ~start & decide & mode_product & tile_continues;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_k <= '0;
    end else if (k_read) begin
      mutant_k <= mutant_k_seen + 6'(step_real_end);
    end else if (~start & decide & (step_open_tile | step_open_window)) begin
      mutant_k <= '0;
    end else begin
      mutant_k <= mutant_k_seen;
    end
  end

  always_comb begin
    if (k_read) assert (mutant_k_seen == step_k);
  end
"""

STEP_K_SHADOW = ("  assign done_status = STATUS_OK;\n",
                 "  assign done_status = STATUS_OK;\n" + STEP_K_SHADOW_TEXT)
SHADOW_HOLD_KEPT = ("      mutant_k <= mutant_k_seen;\n    end\n  end",
                    "      mutant_k <= mutant_k;\n    end\n  end")
SHADOW_STEP_SHORT = ("      phase_last <= phase == 3'(PHASES - 2);",
                     "      phase_last <= phase == 3'(PHASES - 3);")

# name, expected verdict, flow, RTL file, defines, edits
MUTANTS = [
    ("divider_b_waiting_reset", "equivalent", "outputs", "mxu_divider.sv", [], [DIVIDER_RESET]),
    ("adapter_owner_q3_low_enable", "equivalent", "adapter", "mxu_read_adapter.sv", [],
     [("assign low_enable  = |owner_q3;", "assign low_enable  = |{owner_q3[REQUESTERS-1:1], 1'b1};")]),
    ("lane2_step_k0_inverted", "equivalent", "lanes", "mxu_lane_ctrl.sv", ["MXU_LANES=2"],
     STEP_K_READ + STEP_K_HOLD),
    ("lane4_step_k0_inverted", "equivalent", "lanes", "mxu_lane_ctrl.sv", ["MXU_LANES=4"],
     STEP_K_READ + STEP_K_HOLD),
    ("lane2_step_k0_shadow", "equivalent", "shadow", "mxu_lane_ctrl.sv", ["MXU_LANES=2"], [STEP_K_SHADOW]),
    ("lane4_step_k0_shadow", "equivalent", "shadow", "mxu_lane_ctrl.sv", ["MXU_LANES=4"], [STEP_K_SHADOW]),

    # each flow must find these
    ("divider_b_waiting_not_set", "differs", "outputs", "mxu_divider.sv", [],
     [("        a_waiting <= 1'b1;\n        b_waiting <= 1'b1;",
       "        a_waiting <= 1'b1;\n        b_waiting <= 1'b0;")]),
    ("adapter_valid_early", "differs", "adapter", "mxu_read_adapter.sv", [],
     [("assign valid = owner_q4;", "assign valid = owner_q3;")]),
    ("lane2_product_negative_zero", "differs", "lanes", "mxu_lane_ctrl.sv", ["MXU_LANES=2"],
     [("assign addend = mode_accumulate ? c_value : FP_ZERO;",
       "assign addend = mode_accumulate ? c_value : FP_NEG_ZERO;")]),
    ("lane2_step_k0_shadow_hold_kept", "differs", "shadow", "mxu_lane_ctrl.sv", ["MXU_LANES=2"],
     [STEP_K_SHADOW, SHADOW_HOLD_KEPT]),
    ("lane4_step_k0_shadow_step_short", "differs", "shadow", "mxu_lane_ctrl.sv", ["MXU_LANES=4"],
     [STEP_K_SHADOW, SHADOW_STEP_SHORT]),
]

# ============================================================================
# Miter scripts
# ============================================================================

SUPPORT = ["mxu_pkg.sv", "mxu_clock_gate.sv"]

LANE_NETS = ["lane_valid", "lane_a", "lane_b", "lane_c_sel", "lane_c"]


def yosys_script(flow, defines):
    define_flags = " ".join("-D " + define for define in defines)
    support = " ".join(os.path.join(RTL, name) for name in SUPPORT)
    if flow == "adapter":
        return "\n".join([
            f"read_slang {define_flags} --top adapter_miter {support} gold.sv gate.sv "
            + os.path.join(HERE, "adapter_miter.sv"),
            "rename adapter_miter miter",
            "setundef -zero -init",
            "write_rtlil miter.il",
        ]) + "\n"

    # One RTL copy with the mutant modelled inside, FMA lanes cut out
    if flow == "shadow":
        return "\n".join([
            f"read_slang {define_flags} --top gate_top {os.path.join(HERE, 'fma_cut.sv')} {support} gate.sv",
            "rename gate_top miter",
            "hierarchy -top miter",
            "delete -port miter/test_enable",
            "connect -set test_enable 1'b0",
            "setundef -zero -init",
            "write_rtlil miter.il",
        ]) + "\n"

    # The FMA lanes are cut out. Their inputs become compared outputs and
    # their results one input shared by both sides, which holds because
    # equal lane inputs give equal lane results.
    lines = []
    if flow == "lanes":
        lines.append(f"read_slang {define_flags} --top gold_top --top gate_top "
                     f"{os.path.join(HERE, 'fma_cut.sv')} {support} gold.sv gate.sv")
        for side in ("gold_top", "gate_top"):
            lines.append(f"expose -input {side}/lane_result")
            lines.append("expose " + " ".join(f"{side}/{net}" for net in LANE_NETS))
    else:
        lines.append(f"read_slang {define_flags} --top gold_top --top gate_top {support} gold.sv gate.sv")
    lines += [
        "miter -equiv -flatten -make_assert gold_top gate_top miter",
        "hierarchy -top miter",
        "delete -port miter/in_test_enable",
        "connect -set in_test_enable 1'b0",
        "setundef -zero -init",
        "write_rtlil miter.il",
    ]
    return "\n".join(lines) + "\n"


SBY = """[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""

# ============================================================================
# One proof
# ============================================================================


def prove(mutant, build_root, seconds):
    name, expected, flow, filename, defines, edits = mutant
    folder = os.path.join(build_root, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    with open(os.path.join(RTL, filename)) as handle:
        text = handle.read()
    module = os.path.splitext(filename)[0]
    if len(re.findall(rf"^module {module}\b", text, flags=re.M)) != 1:
        return name, expected, "NOT APPLIED", f"module {module} not found once in {filename}"
    gold = re.sub(rf"^module {module}\b", "module gold_top", text, flags=re.M)
    gate = re.sub(rf"^module {module}\b", "module gate_top", text, flags=re.M)
    for original, planted in edits:
        if gate.count(original) != 1:
            return name, expected, "NOT APPLIED", f"edit text occurs {gate.count(original)} times in {filename}"
        gate = gate.replace(original, planted)
    with open(os.path.join(folder, "gold.sv"), "w") as handle:
        handle.write(gold)
    with open(os.path.join(folder, "gate.sv"), "w") as handle:
        handle.write(gate)
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(yosys_script(flow, defines))
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(SBY)

    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=folder,
                           capture_output=True, text=True, check=False)
    if build.returncode != 0:
        return name, expected, "ERROR", "yosys failed, see miter.log"

    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                             check=False, timeout=seconds)
    except subprocess.TimeoutExpired:
        return name, expected, "UNDECIDED", f"no result within {seconds} s"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", run.stdout)
    elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", run.stdout)
    detail = f"{elapsed[-1] if elapsed else '?'} s, see {os.path.relpath(folder, ROOT)}/sby.log"
    if status == ["PASS"]:
        return name, expected, "equivalent", detail
    if status == ["FAIL"]:
        step = re.findall(r"failed assertion .* step (\d+)", run.stdout)
        return name, expected, "differs", f"counterexample at step {step[0] if step else '?'}, {detail}"
    return name, expected, "UNDECIDED", f"sby ended with {status or 'no verdict'}, {detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "equivalence"))
    parser.add_argument("--only", default="", help="run the mutants whose name contains this text")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=1800, help="time-out of each proof")
    arguments = parser.parse_args()

    selected = [mutant for mutant in MUTANTS if arguments.only in mutant[0]]
    if not selected:
        print(f"FAIL: no mutant matches '{arguments.only}'")
        sys.exit(1)
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        results = list(pool.map(lambda mutant: prove(mutant, arguments.build, arguments.seconds), selected))

    bad = 0
    for name, expected, verdict, detail in results:
        ok = verdict == expected
        bad += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {verdict}, expected {expected} ({detail})")
    print(f"{len(results) - bad} passed, {bad} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
