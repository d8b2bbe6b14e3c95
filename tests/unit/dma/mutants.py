#!/usr/bin/env python3
# ============================================================================
#  mutants.py
#  Planted faults that the DMA testbench must catch
# ============================================================================
# usage: tests/unit/dma/mutants.py [name ...]   (from the repository root)
# Each mutant is a copy of the RTL with one edit, built under build/dma/mutants.
# The script fails if an edit does not apply or if a mutant passes the bench.

import os
import shutil
import subprocess
import sys

MUTANTS = [
    ("load_no_split", "mxu_dma_load.sv",
     "assign split_crossing = (line_address[7:4] == 4'hF) & split_sum[4];",
     "assign split_crossing = 1'b0;"),
    ("load_column_swap", "mxu_dma_load.sv",
     "assign next_wx = origin_x + (column_major ? write_line[5:2] : write_beat);",
     "assign next_wx = origin_x + (column_major ? write_beat : write_line[5:2]);"),
    ("load_ready_ignores_skid", "mxu_dma_load.sv",
     "      read_ready <= ~skid_next;",
     "      read_ready <= 1'b1;"),
    ("load_address_after_error", "mxu_dma_load.sv",
     "assign ar_issue     = busy & ~bursts_issued & ~error & ~r_error &",
     "assign ar_issue     = busy & ~bursts_issued &"),
    ("load_writes_after_error", "mxu_dma_load.sv",
     "assign discard    = error | r_error;",
     "assign discard    = 1'b0;"),
    ("load_done_before_write", "mxu_dma_load.sv",
     "assign finished       = reads_complete & ~skid_valid & ~wr_req;",
     "assign finished       = reads_complete & ~skid_valid;"),
    ("load_arvalid_dropped", "mxu_dma_load.sv",
     "      end else if (axi_arready) begin\n        ar_valid <= 1'b0;",
     "      end else begin\n        ar_valid <= 1'b0;"),
    ("store_five_outstanding", "mxu_dma_store.sv",
     "(~aw_valid | axi_awready) & (outstanding != 3'd4);",
     "(~aw_valid | axi_awready) & (outstanding != 3'd5);"),
    ("store_w_before_aw", "mxu_dma_store.sv",
     "assign length_push = aw_valid & axi_awready;",
     "assign length_push = aw_issue;"),
    ("store_wlast_from_line", "mxu_dma_store.sv",
     "assign w_last_beat = w_beat == length_head;",
     "assign w_last_beat = w_beat == beat_last;"),
    ("store_extra_credit", "mxu_dma_store.sv",
     "      credits      <= DEPTH_FULL;",
     "      credits      <= DEPTH_FULL + 3'd1;"),
    ("store_no_drain", "mxu_dma_store.sv",
     "assign drain      = error & ~aw_valid & (length_count == 3'd0) & ~w_valid;",
     "assign drain      = 1'b0;"),
    ("store_exokay_ignored", "mxu_dma_store.sv",
     "assign b_error    = axi_bvalid & (axi_bresp != 2'b00);",
     "assign b_error    = axi_bvalid & axi_bresp[1];"),
    ("store_wrong_slots", "mxu_dma_store.sv",
     "entry_data <= rd_data[127:0];",
     "entry_data <= rd_data[255:128];"),
    ("store_release_before_grant", "mxu_dma_store.sv",
     "release_src <= rd_req & rd_gnt & read_last;",
     "release_src <= rd_req & read_last;"),
    ("store_wdata_unstable", "mxu_dma_store.sv",
     "    .enable      (w_load),",
     "    .enable      (w_load | (filled != 3'd0)),"),
]


def run(name, file_name, old, new):
    folder = os.path.join("build", "dma", "mutants", name)
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", rtl)
    path = os.path.join(rtl, file_name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"{name}: edit does not apply")
        return False
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    environment = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=os.path.join(folder, "sim"))
    result = subprocess.run(["tests/unit/dma/run.sh", "1", "2"], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout
    if "BUILD FAILED" in output:
        print(f"{name}: mutant does not build")
        return False
    if result.returncode == 0:
        print(f"{name}: SURVIVED")
        return False
    first = next((line for line in output.splitlines() if line.startswith("FAIL")), "no FAIL line")
    print(f"{name}: killed ({first})")
    return True


def main():
    selected = sys.argv[1:]
    names = [mutant[0] for mutant in MUTANTS]
    unknown = [name for name in selected if name not in names]
    if unknown:
        print("unknown mutants: " + " ".join(unknown))
        return 1
    killed = 0
    chosen = [mutant for mutant in MUTANTS if not selected or mutant[0] in selected]
    for mutant in chosen:
        killed += run(*mutant)
    print(f"mutants killed {killed} of {len(chosen)}")
    return 0 if killed == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
