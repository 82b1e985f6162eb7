#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run it"""

import json
import os
import subprocess
import sys
import time

BUILD = "build/bench"
BINARY = f"{BUILD}/obj/tpg_top_tb"
SRAM = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MODELS = [
    "tb/cells/sg13g2_slgcp_1.v",
    "tb/cells/sg13g2_dllrq_1.v",
    f"{SRAM}/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    f"{SRAM}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
RUN_SECONDS = 60


def load_design():
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not bench or not bench.get("plusargs"):
        sys.exit("bench: design.json has no bench runs")
    return design, bench


def build(design, bench):
    sources = MODELS + design["files"] + bench["files"]
    includes = design.get("inc", []) + bench.get("inc", [])
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit(f"bench: missing sources {' '.join(missing)}")

    # Rebuild only when a source is newer than the binary
    watched = sources + ["design.json", "tb/run_bench.py"]
    for folder in includes:
        watched += [os.path.join(folder, name) for name in os.listdir(folder)]
    if os.path.exists(BINARY):
        built = os.path.getmtime(BINARY)
        if all(os.path.getmtime(path) <= built for path in watched if os.path.isfile(path)):
            print("bench: binary up to date")
            return

    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", bench["top"], "-Mdir", f"{BUILD}/obj", "-o", "tpg_top_tb"]
    command += [f"-I{folder}" for folder in includes]
    command += sources
    print(f"bench: building {bench['top']} from {len(sources)} files")
    started = time.time()
    with open(f"{BUILD}/build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", f"{BUILD}/build.log"])
        sys.exit(f"bench: build failed, see {BUILD}/build.log")
    print(f"bench: built in {time.time() - started:.0f} s")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(plusargs, period):
    name = run_name(plusargs)
    log_path = f"{BUILD}/logs/{name}.log"
    os.makedirs(f"{BUILD}/logs", exist_ok=True)
    command = [BINARY] + plusargs.split() + [f"+period_ns={period}"]
    started = time.time()
    try:
        with open(log_path, "w") as log:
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
    print(f"bench: {name} {status} in {seconds:.1f} s, log {log_path}", flush=True)
    return reason is None, seconds


def main():
    design, bench = load_design()
    build(design, bench)
    if len(sys.argv) > 1 and sys.argv[1] == "--build-only":
        return
    runs = bench["plusargs"]
    if len(sys.argv) > 1:
        wanted = sys.argv[1]
        runs = [entry for entry in runs if f"test={wanted}" in run_name(entry).split(",")]
        if not runs:
            sys.exit(f"bench: no run named {wanted}")
    period = design["clocks"][0]["period_ns"]

    passed = 0
    failed = 0
    total = 0.0
    for plusargs in runs:
        ok, seconds = run(plusargs, period)
        total += seconds
        passed += ok
        failed += not ok
    print(f"bench: {passed} passed, {failed} failed, {total:.1f} s in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
