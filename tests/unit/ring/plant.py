#!/usr/bin/env python3
# ============================================================================
#  plant.py
#  Confirm the ring testbench fails on planted bugs
# ============================================================================
# Each bug is written into a copy of the RTL under build/ring/plant/, and the
# testbench must fail on it with seed 1.

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "ring" / "plant"

# write crossing of the ring node as it stands, in the form whose index and
# data took the reset and ring_in_valid at the same edge as the toggle, and in
# the form whose toggle cleared with them (that one given an unused
# write_clear_n, which the split edge test reads)
NODE_TEXT = (ROOT / "rtl" / "mxu_ring_node.sv").read_text()
WRITE_CROSSING = NODE_TEXT[NODE_TEXT.index("  // register write crossing to the core"):
                           NODE_TEXT.index("  // status snapshot from the core")]

WRITE_CROSSING_SPLIT = """\
  // register write crossing to the core
  logic core_write;
  logic write_clear_n;

  assign core_write = write_request && (in_index == REG_IRQ_ACK || in_index == REG_ERROR_CLEAR);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_index <= 8'd0;
      write_data  <= 32'd0;
    end else if (core_write) begin
      write_index <= in_index;
      write_data  <= in_data;
    end
  end

  // The reset falls asynchronously, so at its first edge each register may
  // take it or miss it. The toggle clears one ring_clk edge after the reset
  // has been sampled here, by which edge index and data have cleared: a
  // toggle change made by the reset always carries index 0, which the core
  // ignores, and never the last write.
  always_ff @(posedge ring_clk) begin
    write_clear_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !write_clear_n) begin
      write_toggle <= 1'b0;
    end else if (ring_rst_n && core_write) begin
      write_toggle <= ~write_toggle;
    end
  end
"""

WRITE_CROSSING_OLD = """\
  // register write crossing to the core
  logic write_clear_n;

  always_ff @(posedge ring_clk) begin
    write_clear_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_toggle <= 1'b0;
      write_index  <= 8'd0;
      write_data   <= 32'd0;
    end else if (write_request && (in_index == REG_IRQ_ACK || in_index == REG_ERROR_CLEAR)) begin
      write_toggle <= ~write_toggle;
      write_index  <= in_index;
      write_data   <= in_data;
    end
  end
"""

# name, file, original text, planted text
BUGS = [
    ("seen_reset_by_core", "mxu_core_regs.sv",
     "    write_seen <= write_sync;",
     "    write_seen <= rst_n ? write_sync : 1'b0;"),
    ("write_sync_reset_by_core", "mxu_core_regs.sv",
     ".rst_n (1'b1),\n    .d     (write_toggle)",
     ".rst_n (rst_n),\n    .d     (write_toggle)"),
    ("write_sync_reset_by_ring", "mxu_core_regs.sv",
     ".rst_n (1'b1),\n    .d     (write_toggle)",
     ".rst_n (ring_active_n),\n    .d     (write_toggle)"),
    ("seen_reset_by_ring", "mxu_core_regs.sv",
     "    write_seen <= write_sync;",
     "    write_seen <= ring_active_n ? write_sync : 1'b0;"),
    ("strobe_on_rise_only", "mxu_core_regs.sv",
     "(write_sync ^ write_seen)",
     "(write_sync & ~write_seen)"),
    ("clear_not_crossed", "mxu_ring_node.sv",
     " || in_index == REG_ERROR_CLEAR",
     ""),
    ("irq_one_cycle_late", "mxu_core_regs.sv",
     "irq          <= completions_next != acknowledged_next;",
     "irq          <= completions != acknowledged;"),
    ("clear_beats_set", "mxu_core_regs.sv",
     "errors <= (errors & ~clear_mask) | cpl_error;",
     "errors <= (errors | cpl_error) & ~clear_mask;"),
    ("ack_before_copy", "mxu_ring_node.sv",
     "assign status_ack_toggle = status_taken;",
     "assign status_ack_toggle = status_sync;"),
    ("status_reset_by_core", "mxu_core_regs.sv",
     "if (!ring_active_n) begin\n      status_toggle",
     "if (!ring_active_n || !rst_n) begin\n      status_toggle"),
    ("answers_responses", "mxu_ring_node.sv",
     "request & (in_command == RING_READ)",
     "ring_in_valid & (in_node == RING_NODE) & ~in_command[0]"),
    ("single_stage_sync", "mxu_sync_bit.sv",
     "assign q = stage2;",
     "assign q = stage1;"),
    ("reset_sync_one_stage", "mxu_reset_sync.sv",
     "assign rst_out_n = test_mode ? rst_in_n : stage2;",
     "assign rst_out_n = test_mode ? rst_in_n : stage1;"),
    ("scratch_kept_in_reset", "mxu_ring_node.sv",
     "      scratch <= 32'd0;\n",
     ""),
    ("ack_copy_all_bits", "mxu_ring_node.sv",
     "REG_IRQ_ACK:    read_value = {24'd0, irq_ack};",
     "REG_IRQ_ACK:    read_value = {24'd0, irq_ack} | scratch;"),
    ("snapshot_fields_early", "mxu_core_regs.sv",
     "busy_q, occupancy_q, completions}",
     "busy, occupancy, completions}"),
    ("ring_reset_async_in_core", "mxu_core_regs.sv",
     "mxu_sync_bit u_ring_reset_sync (\n    .clk   (clk),\n    .rst_n (1'b1),\n    .d     (ring_rst_n),\n    .q     (ring_sync_n)",
     "mxu_reset_sync u_ring_reset_sync (\n    .clk       (clk),\n    .rst_in_n  (ring_rst_n),\n    .test_mode (1'b0),\n    .rst_out_n (ring_sync_n)"),
    ("no_test_mode_bypass", "mxu_core_regs.sv",
     "assign ring_active_n = test_mode ? ring_rst_n : ring_sync_n;",
     "assign ring_active_n = ring_sync_n;"),
    ("status_lane_count", "mxu_ring_node.sv",
     "{20'd0, 8'd16, 4'(LANES)}",
     "{20'd0, 8'd15, 4'(LANES)}"),
    ("toggle_clears_with_index", "mxu_ring_node.sv",
     WRITE_CROSSING,
     WRITE_CROSSING_OLD),
    ("index_takes_reset_and_valid", "mxu_ring_node.sv",
     WRITE_CROSSING,
     WRITE_CROSSING_SPLIT),
    ("clear_from_pin", "mxu_ring_node.sv",
     "assign write_clear = !ring_rst_n && !write_clear_n;",
     "assign write_clear = !ring_rst_n;"),
    ("clear_n_inverted", "mxu_ring_node.sv",
     "assign write_clear = !ring_rst_n && !write_clear_n;",
     "assign write_clear = !ring_rst_n && write_clear_n;"),
    ("index_loads_valid_only", "mxu_ring_node.sv",
     "    end else if (core_flit) begin\n      write_index",
     "    end else if (core_write) begin\n      write_index"),
]


def main() -> int:
    caught = 0
    for name, file, original, planted in BUGS:
        folder = WORK / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", folder)
        path = folder / file
        text = path.read_text()
        if text.count(original) != 1:
            print(f"{name:26s} NOT PLANTED, text not found")
            continue
        path.write_text(text.replace(original, planted))
        result = subprocess.run([str(ROOT / "tests/unit/ring/run.sh"), str(folder), "1"],
                                capture_output=True, text=True)
        (folder / "result.log").write_text(result.stdout + result.stderr)
        build_log = ROOT / "build" / "ring" / f"unit_{name}" / "build.log"
        if "%Error" in result.stdout and "seed" not in result.stdout:
            print(f"{name:26s} DID NOT BUILD")
            continue
        if result.returncode == 0:
            print(f"{name:26s} SURVIVED")
            continue
        first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), "")
        print(f"{name:26s} caught  {first}")
        caught += 1
    print(f"caught {caught} of {len(BUGS)}")
    return 0 if caught == len(BUGS) else 1


if __name__ == "__main__":
    sys.exit(main())
