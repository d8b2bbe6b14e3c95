#!/usr/bin/env python3
# ============================================================================
#  run_mutants.py
#  Planted cache defects that the bench must reject
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_xlate.sv",
    "rtl/mxu_bank.sv",
    "rtl/mxu_arbiter.sv",
    "rtl/mxu_read_adapter.sv",
    "rtl/mxu_write_scatter.sv",
    "rtl/mxu_cache.sv",
]

# name, file, [(original text, replacement), ...]
MUTANTS = [
    ("no_column_merge", "rtl/mxu_write_scatter.sv",
     "merged[w] = keep_q3[w] ? read_slot[w] : write_q2[w];",
     "merged[w] = write_q2[w];"),
    ("merge_one_edge_early", "rtl/mxu_write_scatter.sv",
     "merged[w] = keep_q3[w] ? read_slot[w] : write_q2[w];",
     "merged[w] = keep_q2[w] ? read_slot[w] : write_q2[w];"),
    ("merge_wrong_half", "rtl/mxu_write_scatter.sv",
     "keep_next[w] = valid_q1[w / 4] & slots_q1[w / 4][(w % 4) ^ 1] & ~slots_q1[w / 4][w % 4];",
     "keep_next[w] = valid_q1[w / 4] & slots_q1[w / 4][w % 4] & ~slots_q1[w / 4][(w % 4) ^ 1];"),
    ("high_slots_for_rows", "rtl/mxu_write_scatter.sv",
     "bus_high_enable = bus_high_enable | (wp_req[i] & ~wp_order[i][1]);",
     "bus_high_enable = bus_high_enable | (wp_req[i] & wp_order[i][1]);"),
    ("transpose_write_transposed", "rtl/mxu_write_scatter.sv",
     "default:               scattered[w] = bus_q1[w];",
     "mxu_pkg::ORDER_TRANSPOSED: scattered[w] = bus_q1[(w % 4) * 4 + w / 4];\n        default: scattered[w] = bus_q1[w];"),
    ("no_column_read", "rtl/mxu_arbiter.sv",
     "access_next[b]  = column_read[b] | write_banks_q2[b];",
     "access_next[b]  = write_banks_q2[b];"),
    ("bank_write_one_edge_early", "rtl/mxu_arbiter.sv",
     "write_next[b]   = write_banks_q2[b];",
     "write_next[b]   = write_banks_q1[b];"),
    ("no_column_hold", "rtl/mxu_arbiter.sv",
     "| (write_column_q1 & (|(port_banks[p] & write_banks_q1)))",
     ""),
    ("no_read_after_write_hold", "rtl/mxu_arbiter.sv",
     "| ((|(port_banks[p] & write_banks_q1)) & (port_address[p] == write_address_q1));",
     ";"),
    ("no_second_cycle_hold", "rtl/mxu_arbiter.sv",
     "held[p] = |(port_banks[p] & write_banks_q2)",
     "held[p] = 1'b0"),
    ("back_to_back_writes", "rtl/mxu_arbiter.sv",
     "held[WP] = |(port_banks[WP] & write_banks_q1);",
     "held[WP] = 1'b0;"),
    ("no_write_yield", "rtl/mxu_arbiter.sv",
     "if (above[p][WP] & overlap[WP][p] & active[p]) begin",
     "if (1'b0) begin"),
    ("write_stage_not_reset", "rtl/mxu_arbiter.sv",
     "      write_banks_q2  <= '0;\n",
     "      write_banks_q2  <= write_banks_q1;\n"),
    ("bank_enables_not_reset", "rtl/mxu_arbiter.sv",
     "      bank_ce <= '0;\n      bank_we <= '0;\n",
     "      bank_ce <= access_next;\n      bank_we <= write_next;\n"),
    ("fixed_port_priority", "rtl/mxu_arbiter.sv",
     "wp_over_rp0_q  <= (age_next[WP] >= age_next[RP0]);",
     "wp_over_rp0_q  <= 1'b1;",
     "wp_over_rp1_q  <= (age_next[WP] >= age_next[RP1]);",
     "wp_over_rp1_q  <= 1'b1;",
     "rp0_over_rp1_q <= (age_next[RP0] >= age_next[RP1]);",
     "rp0_over_rp1_q <= 1'b1;"),
    ("ages_stay_zero", "rtl/mxu_arbiter.sv",
     "age_next[p] = age_q[p] + 3'd1;",
     "age_next[p] = '0;"),
    ("grant_ignores_request", "rtl/mxu_arbiter.sv",
     "assign rp1_gnt = pick[RP1][1:0] & {2{granted[RP1]}};",
     "assign rp1_gnt = {2{granted[RP1]}};"),
    ("rp1_never_granted", "rtl/mxu_arbiter.sv",
     "assign rp1_gnt = pick[RP1][1:0] & {2{granted[RP1]}};",
     "assign rp1_gnt = '0;"),
    ("read_lost", "rtl/mxu_read_adapter.sv",
     "assign valid = owner_q4;",
     "assign valid = owner_q4 & owner_q3;"),
    ("tie_to_rp1", "rtl/mxu_arbiter.sv",
     "rp0_over_rp1_q <= (age_next[RP0] >= age_next[RP1]);",
     "rp0_over_rp1_q <= (age_next[RP0] > age_next[RP1]);"),
    ("pointer_stays", "rtl/mxu_arbiter.sv",
     "pointer_next[p][(i + 1) % requester_count(p)] = 1'b1;",
     "pointer_next[p][i] = 1'b1;"),
    ("no_nested_grant", "rtl/mxu_arbiter.sv",
     "& ~(above[3 - x - y][y] & overlap[y][3 - x - y] & free[3 - x - y])",
     ""),
    ("transpose_read_as_window", "rtl/mxu_read_adapter.sv",
     "return (s % 4) * 4 + s / 4;",
     "return s;"),
    ("valid_one_cycle_early", "rtl/mxu_read_adapter.sv",
     "assign valid = owner_q4;",
     "assign valid = owner_q3;"),
    ("column_banks_as_row", "rtl/mxu_xlate.sv",
     "slot_mask[w] = (w % 4 == int'(line));",
     "slot_mask[w] = (w / 4 == int'(line));"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--only", default="")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--bench", default="tb_mxu_cache")
    args = parser.parse_args()

    sram = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/fakeram_256x64.v")
    if not os.path.isfile(sram):
        print("FAIL: %s not found (FLOW_HOME)" % sram)
        return 1

    survivors = []
    for name, path, *edits in MUTANTS:
        if args.only and name != args.only:
            continue
        folder = os.path.join(args.build, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "rtl"))
        files = []
        for source in SOURCES:
            text = open(os.path.join(REPO, source)).read()
            if source == path:
                for original, replacement in zip(edits[0::2], edits[1::2]):
                    if text.count(original) != 1:
                        print("FAIL: mutant %s does not apply to %s" % (name, path))
                        return 1
                    text = text.replace(original, replacement)
            target = os.path.join(folder, source)
            open(target, "w").write(text)
            files.append(target)

        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", args.bench, "--build-jobs", args.jobs, "--threads", "1",
             "-Mdir", os.path.join(folder, "obj"), os.path.join(HERE, "bench.vlt")]
            + files + [sram, os.path.join(HERE, args.bench + ".sv")],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            print(build.stdout[-3000:])
            print("FAIL: mutant %s does not build" % name)
            return 1

        run = subprocess.run([os.path.join(folder, "obj", "V" + args.bench), "+seed=1", "+show_errors=1000"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=300)
        lines = run.stdout.splitlines()
        kinds = []
        for line in lines:
            if line.startswith("ERROR"):
                kind = re.sub(r"[0-9a-f]{8}|[0-9]+", "#", line.split(":", 1)[1].strip())
                if kind not in kinds:
                    kinds.append(kind)
        first_error = " | ".join(kinds[:3]) if kinds else "no error line"
        passed = run.returncode == 0 and any(line.startswith("PASS") for line in lines)
        if passed:
            survivors.append(name)
            print("SURVIVED %-26s" % name)
        else:
            print("KILLED   %-26s %s" % (name, first_error))

    if survivors:
        print("FAIL: %d mutants survived: %s" % (len(survivors), " ".join(survivors)))
        return 1
    print("PASS: every mutant rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
