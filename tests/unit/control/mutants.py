#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py  Planted faults that the control benches must catch
# ----------------------------------------------------------------------------
"""Copies the RTL, plants one fault per copy and runs the bench that must fail.

Every fault replaces one exact piece of text, which must occur once. A fault
that does not apply, or a bench that still passes, is reported and makes the
script exit non-zero.
"""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# name, benches that must fail, file, original text, planted text
MUTANTS = [
    ("queue_full_at_15", "^queue$", "mxu_queue.sv",
     "assign instr_ready = ~count[4];",
     "assign instr_ready = count != 5'd15;"),
    ("dispatch_no_read_after_write", "^dispatch_seed1$", "mxu_dispatch.sv",
     "| regions_overlap(stage_a, table_d[unit])",
     ""),
    ("dispatch_range_one_short", "^dispatch_seed1$", "mxu_dispatch.sv",
     "assign range_low       = tree_sum + tree_carry + 17'd1;",
     "assign range_low       = tree_sum + tree_carry;"),
    ("dispatch_column_range_swapped", "^dispatch_seed1$", "mxu_dispatch.sv",
     "assign line_groups = dma_column ? dma_width : dma_height;",
     "assign line_groups = dma_column ? dma_height : dma_width;"),
    ("dispatch_copy_not_in_place", "^dispatch_seed1$", "mxu_dispatch.sv",
     "assign in_place_allowed = is_elementwise | is_divide | is_copy;",
     "assign in_place_allowed = is_elementwise | is_divide;"),
    ("dispatch_illegal_issued", "^dispatch_seed1$", "mxu_dispatch.sv",
     "assign write_row = issue_now & ~stage_immediate & stage_unit[unit];",
     "assign write_row = issue_now & stage_unit[unit];"),
    ("dispatch_self_overlap_ignored", "^dispatch_seed1$", "mxu_dispatch.sv",
     "| (regions_overlap(stage_b, stage_d) & ~stage_b_in_place);",
     ";"),
    ("dispatch_issued_at_pop", "^dispatch_seed1$", "mxu_dispatch.sv",
     "      issued      <= issue_now;",
     "      issued      <= head_pop;"),
    ("lane_product_start_negative_zero", "^lane4_mixed_stall0$", "mxu_lane_ctrl.sv",
     "assign addend = mode_accumulate ? c_value : FP_ZERO;",
     "assign addend = mode_accumulate ? c_value : FP_NEG_ZERO;"),
    ("lane_no_hold_steps", "^lane4_mixed_stall70$", "mxu_lane_ctrl.sv",
     "step_real  <= step_continue_real;",
     "step_real  <= 1'b1;"),
    ("lane_subtract_sign", "^lane4_mixed_stall0$", "mxu_lane_ctrl.sv",
     "{b_value[31] ^ mode_subtract, b_value[30:0]}",
     "{b_value[31], b_value[30:0]}"),
    ("lane_two_feedback_short", "^lane2_mixed_stall0$", "mxu_lane_ctrl.sv",
     "lane_feedback  <= feedback_first;",
     "lane_feedback  <= lane_result;"),
    ("lane_read_ahead_early", "^lane2_mixed_stall0$", "mxu_lane_ctrl.sv",
     "localparam int READ_AHEAD_PHASE = (PHASES > 6) ? PHASES - 6 : 0;",
     "localparam int READ_AHEAD_PHASE = (PHASES > 6) ? PHASES - 7 : 0;"),
    ("lane_one_operand_entry", "^lane4_product$", "mxu_lane_ctrl.sv",
     "assign a_space       = (a_used != 3'd4) | a_free_now;",
     "assign a_space       = (a_used == 3'd0) | a_free_now;"),
    ("lane_write_before_tile_free", "^lane4_mixed_write_stall95$", "mxu_lane_ctrl.sv",
     "assign step_continue_real = a_next_ok & b_next_ok & (~k_next_last | ~wr_req);",
     "assign step_continue_real = a_next_ok & b_next_ok;"),
    ("copy_transpose_origin", "^copy$", "mxu_copy.sv",
     "rd_wx    <= src_x + (mode_transpose ? read_row : read_col);",
     "rd_wx    <= src_x + read_col;"),
    ("copy_identity_diagonal", "^copy$", "mxu_copy.sv",
     "end else if ((slot % 5 == 0) && (write_col == write_row)) begin",
     "end else if (slot % 5 == 0) begin"),
    ("copy_two_window_buffer", "^copy$", "mxu_copy.sv",
     "localparam int BUFFER_WINDOWS = 3;",
     "localparam int BUFFER_WINDOWS = 2;"),
]


def run_mutant(mutant, build_root):
    name, only, filename, original, planted = mutant
    folder = os.path.join(build_root, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", filename)
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return name, "NOT APPLIED", f"text occurs {text.count(original)} times in {filename}"
    with open(path, "w") as handle:
        handle.write(text.replace(original, planted))
    result = subprocess.run([os.path.join(HERE, "run.sh"), "--rtl", os.path.join(folder, "rtl"),
                             "--build", folder, "--only", only],
                            capture_output=True, text=True, check=False)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    if result.returncode != 0 and summary.startswith("0 passed"):
        return name, "KILLED", summary
    return name, "SURVIVED", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", default="", help="run the mutants whose name contains this text")
    parser.add_argument("--parallel", type=int, default=3)
    arguments = parser.parse_args()

    build_root = os.path.join(ROOT, "build", "control", "mutants")
    selected = [mutant for mutant in MUTANTS if arguments.only in mutant[0]]
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, build_root), selected))
    bad = 0
    for name, verdict, detail in results:
        print(f"{verdict:11s} {name}: {detail}")
        bad += verdict != "KILLED"
    print(f"{len(results) - bad} passed, {bad} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
