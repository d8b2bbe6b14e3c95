#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  Top-level bench with a mutant copy in lockstep
# ----------------------------------------------------------------------------
"""Runs the top-level testbench with a mutant copy of the block beside it."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

sys.path.insert(0, os.path.join(HERE, "..", "equivalence"))
import prove_mutants  # noqa: E402

# ============================================================================
# Mutant copy
# ============================================================================

SHADOW_MODULES = ["hillstar_mxu", "mxu_cache", "mxu_read_adapter", "mxu_lane_ctrl"]


def mutant_edits(name):
    for mutant in prove_mutants.MUTANTS:
        if mutant[0] == name:
            return mutant[5]
    raise SystemExit(f"FAIL: mutant {name} not listed in prove_mutants.py")


# The plants are off unless their plusarg is given.
PLANT_VALID_EARLY = [
    ("  assign valid = owner_q4;",
     "  logic plant_valid_early;\n"
     "  initial plant_valid_early = $test$plusargs(\"plant_valid_early\");\n"
     "  assign valid = plant_valid_early ? owner_q3 : owner_q4;"),
]
PLANT_LANDING_EARLY = [
    ("  assign landing_b = rp1_tag_valid[3];",
     "  logic plant_landing_early;\n"
     "  initial plant_landing_early = $test$plusargs(\"plant_landing_early\");\n"
     "  assign landing_b = plant_landing_early ? rp1_tag_valid[2] : rp1_tag_valid[3];"),
]

EDITS = {
    "mxu_read_adapter": mutant_edits("adapter_owner_q3_low_enable") + PLANT_VALID_EARLY,
    "mxu_lane_ctrl": mutant_edits("lane2_step_k0_inverted") + PLANT_LANDING_EARLY,
}


def write_shadow(folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for module in SHADOW_MODULES:
        with open(os.path.join(RTL, module + ".sv")) as handle:
            text = handle.read()
        for original, planted in EDITS.get(module, []):
            if text.count(original) != 1:
                raise SystemExit(f"FAIL: edit text occurs {text.count(original)} times in {module}.sv")
            text = text.replace(original, planted)
        for renamed in SHADOW_MODULES:
            text = re.sub(rf"^(\s*)(module )?{renamed}\b", rf"\g<1>\g<2>{renamed}_shadow", text, flags=re.M)
        path = os.path.join(folder, module + "_shadow.sv")
        with open(path, "w") as handle:
            handle.write(text)
        files.append(path)
    return files


# ============================================================================
# Build
# ============================================================================


def build(folder, lanes, threads):
    shadow = write_shadow(os.path.join(folder, "shadow"))
    sram = os.path.join(folder, "fakeram_256x64.sv")
    subprocess.run(["make", "-s", "-C", ROOT, f"BENCH_DIR={folder}", sram], check=True)
    rtl = [os.path.join(RTL, "mxu_pkg.sv")] + sorted(
        os.path.join(RTL, name) for name in os.listdir(RTL) if name.endswith(".sv") and name != "mxu_pkg.sv")
    bench = [os.path.join(ROOT, "tb", name) for name in ("mxu_axi_memory.sv", "mxu_ring_driver.sv", "hillstar_mxu_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(threads), "--top-module", "hillstar_mxu_tb", f"+define+MXU_LANES={lanes}",
               "-Mdir", os.path.join(folder, "obj")] + rtl + shadow + [sram] + bench + \
              [os.path.join(HERE, "mxu_lockstep.sv")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: verilator build for {lanes} lanes, see {folder}/build.log")
    return os.path.join(folder, "obj", "Vhillstar_mxu_tb")


# ============================================================================
# Runs
# ============================================================================


def run(binary, folder, arguments):
    name = ",".join(argument.lstrip("+") for argument in arguments.split())
    log_path = os.path.join(folder, name + ".log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([binary] + arguments.split() + ["+period_ns=1.25"], cwd=ROOT, stdout=log,
                           stderr=subprocess.STDOUT, timeout=120, check=False)
        except subprocess.TimeoutExpired:
            log.write("\nrun timed out\n")
    with open(log_path) as log:
        text = log.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, flags=re.M)
    found = re.search(r"LOCKSTEP (\d+) compares, (\d+) mismatches", text)
    idle = re.search(r"outside rd_valid differed in (\d+) RP0 and (\d+) RP1", text)
    captures = len(re.findall(r"^CAPTURE CHECK", text, flags=re.M))
    if not found or not idle:
        return name, None, log_path
    return name, {
        "bench": verdicts[-1] if verdicts else "none",
        "compares": int(found.group(1)),
        "mismatches": int(found.group(2)),
        "idle": int(idle.group(1)) + int(idle.group(2)),
        "captures": captures,
    }, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lockstep"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4])
    parser.add_argument("--seeds", type=int, default=24, help="core reset runs per build")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    reset_runs = [f"+test=core_reset +seed={seed}" for seed in range(2, arguments.seeds + 1)]

    passed = failed = 0

    def report(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    for lanes in arguments.lanes:
        folder = os.path.join(arguments.build, f"lanes{lanes}")
        os.makedirs(folder, exist_ok=True)
        binary = build(folder, lanes, arguments.threads)
        runs = plusargs + reset_runs
        plants = [("+test=core_reset +plant_valid_early", "mismatches"),
                  ("+test=workload +plant_landing_early", "captures")]
        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            results = list(pool.map(lambda item: run(binary, folder, item), runs + [p[0] for p in plants]))

        reached = 0
        for (name, counts, log_path), arguments_text in zip(results[:len(runs)], runs):
            if counts is None:
                report(False, f"lanes{lanes} {name}: no lockstep summary, see {log_path}")
                continue
            reached += counts["idle"] != 0 and "core_reset" in arguments_text
            ok = counts["bench"] == "PASS" and counts["mismatches"] == 0 and counts["captures"] == 0
            report(ok, f"lanes{lanes} {name}: bench {counts['bench']}, {counts['mismatches']} of "
                       f"{counts['compares']} compares differ, {counts['captures']} capture check lines, "
                       f"read data differed outside rd_valid in {counts['idle']} cycles")

        # the mid-access core reset must have been reached
        report(reached != 0, f"lanes{lanes} core reset cut off an access in {reached} of {len(reset_runs) + 1} runs")

        for (name, counts, log_path), (_, measure) in zip(results[len(runs):], plants):
            found = counts is not None and counts[measure] != 0
            report(found, f"lanes{lanes} planted {name}: {counts[measure] if counts else 'no summary'} {measure}"
                          f"{'' if found else ', expected some'}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
