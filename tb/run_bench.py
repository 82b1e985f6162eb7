#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run it"""

import argparse
import json
import os
import subprocess
import sys
import time

SRAM = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MODELS = [
    "tb/cells/sg13g2_slgcp_1.v",
    "tb/cells/sg13g2_dllrq_1.v",
    f"{SRAM}/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    f"{SRAM}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
RUN_SECONDS = 60
BUILD_JOBS = 4

# Start every run from random flop and memory contents, with a fixed seed per run
RANDOM_RESET = "+verilator+rand+reset+2"


def load_design():
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not bench or not bench.get("plusargs"):
        sys.exit("bench: design.json has no bench runs")
    return design, bench


def build(design, bench, folder):
    binary = f"{folder}/obj/tpg_top_tb"
    sources = MODELS + design["files"] + bench["files"]
    includes = design.get("inc", []) + bench.get("inc", [])
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit(f"bench: missing sources {' '.join(missing)}")

    # Rebuild only when a source is newer than the binary
    watched = sources + ["design.json", "tb/run_bench.py"]
    for include in includes:
        watched += [os.path.join(include, name) for name in os.listdir(include)]
    if os.path.exists(binary):
        built = os.path.getmtime(binary)
        if all(os.path.getmtime(path) <= built for path in watched if os.path.isfile(path)):
            print("bench: binary up to date")
            return

    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-Mdir", f"{folder}/obj", "-o", "tpg_top_tb"]
    command += [f"-I{include}" for include in includes]
    command += sources
    print(f"bench: building {bench['top']} from {len(sources)} files")
    started = time.time()
    with open(f"{folder}/build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", f"{folder}/build.log"])
        sys.exit(f"bench: build failed, see {folder}/build.log")
    print(f"bench: built in {time.time() - started:.0f} s")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(folder, plusargs, period, seed):
    name = run_name(plusargs)
    log_path = f"{folder}/logs/{name}.log"
    os.makedirs(f"{folder}/logs", exist_ok=True)
    command = [f"{folder}/obj/tpg_top_tb", f"+verilator+seed+{seed}", RANDOM_RESET]
    command += plusargs.split() + [f"+period_ns={period}"]
    started = time.time()
    try:
        with open(log_path, "w") as log:
            log.write(f"- {' '.join(command)}\n")
            log.flush()
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        reason = None
    except subprocess.TimeoutExpired:
        reason = f"no end after {RUN_SECONDS} s"
    seconds = time.time() - started

    # A run passes on a last line of BENCH PASS with no failure printed before it
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    printed = [line for line in lines if not line.startswith("- ")]
    if reason is None:
        failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")
                    or line.startswith("[") and "%Error" in line]
        if failures:
            reason = failures[0]
        elif not printed or printed[-1] != "BENCH PASS":
            reason = "last line is not BENCH PASS"
    for line in printed:
        if line.startswith("FIGURE"):
            print(f"  {name}: {line}")
    status = "PASS" if reason is None else f"FAIL ({reason})"
    print(f"bench: {name} seed {seed} {status} in {seconds:.1f} s, log {log_path}", flush=True)
    return reason is None, seconds


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run it")
    parser.add_argument("test", nargs="?", help="run only this test")
    parser.add_argument("--build-only", action="store_true", help="build and run nothing")
    parser.add_argument("--out", default="build/bench", help="build and log folder")
    parser.add_argument("--seed", type=int, default=0, help="added to each run's seed")
    options = parser.parse_args()

    design, bench = load_design()
    build(design, bench, options.out)
    if options.build_only:
        return
    runs = list(enumerate(bench["plusargs"]))
    if options.test:
        runs = [(index, entry) for index, entry in runs
                if f"test={options.test}" in run_name(entry).split(",")]
        if not runs:
            sys.exit(f"bench: no run named {options.test}")
    period = design["clocks"][0]["period_ns"]

    passed = 0
    failed = 0
    total = 0.0
    for index, plusargs in runs:
        ok, seconds = run(options.out, plusargs, period, index + 1 + options.seed)
        total += seconds
        passed += ok
        failed += not ok
    print(f"bench: {passed} passed, {failed} failed, {total:.1f} s in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
