#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_cut.py
# Reset cut bench runs in Verilator
# ----------------------------------------------------------------------------

"""Builds tb/reset_cut_tb.sv with the design's RTL and the kit's SRAM models,
and runs its two sweeps: cfg_rst_n during a register write, and rst_n at the
end of a table write. --rtl takes the RTL files from another folder.
"""

import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

BENCH = "tb/reset_cut_tb.sv"
TOP = "reset_cut_tb"
CLOCK_GATE = "tb/sg13g2_slgcp_1.sv"
RUNS = ("cfg_reset", "table_reset")

SRAM_DIR = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Same switches and initial values as the sign-off bench build
VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]

# The runs are short, so the model is compiled without optimization.
COMPILE = ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
RUN_SEED = "+verilator+seed+1"


def rtl_files(design, rtl):
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] == "rtl":
            path = rtl.joinpath(*path.parts[1:])
        if not path.is_file():
            sys.exit(f"FAIL missing RTL file {path}")
        files.append(str(path))
    return files


def build(design, rtl, work, threads):
    models = [f"{SRAM_DIR}/{name}.v" for name in SRAM_MODELS]
    for name in models + [BENCH, CLOCK_GATE]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"FAIL missing file {name}")
    files = rtl_files(design, rtl)
    command = VERILATOR + COMPILE + [
        "-j", str(threads), "--Mdir", str(work / "obj"), "--top-module", TOP, "-o", "bench",
        f"-I{rtl}", *models, CLOCK_GATE, *files, BENCH,
    ]

    # rebuild only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for name in command:
        if pathlib.Path(name).is_file():
            digest.update(pathlib.Path(name).read_bytes())
    stamp = work / "build.hash"
    binary = work / "obj" / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"== reset cut build is current: {binary}")
        return binary

    print(f"== reset cut build, RTL from {rtl}")
    start = time.time()
    log = work / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        print("".join(log.read_text().splitlines(keepends=True)[-30:]))
        sys.exit(f"FAIL reset cut build, exit {result.returncode}, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"build time {time.time() - start:.0f} s")
    return binary


def bench_run(binary, test, timeout, log):
    command = [str(binary), RUN_SEED, f"+test={test}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntime-out after {timeout} s\n"
        code = None
    log.write_text(output)
    return output, code, time.time() - start


def judge(test, output, code):
    """PASS with the number of swept points, or FAIL with its reason."""
    failure = re.search(r"^RESET CUT FAIL (.*)$", output, re.MULTILINE)
    passed = re.search(rf"^RESET CUT PASS {test}: (\d+) points$", output, re.MULTILINE)
    if code is None:
        return False, "time-out"
    if failure:
        return False, failure.group(1)
    if code != 0:
        return False, f"exit {code}"
    if not passed or int(passed.group(1)) == 0:
        return False, "no RESET CUT PASS line with a point count in the output"
    return True, f"{passed.group(1)} points"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/jizera_sme.json")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files named in the design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs at once, at most 4")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))
    binary = build(design, pathlib.Path(args.rtl), work, jobs)

    def one(test):
        output, code, seconds = bench_run(binary, test, args.timeout, work / f"{test}.log")
        return judge(test, output, code) + (seconds,)

    start = time.time()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(RUNS))) as pool:
        for test, (passed, text, seconds) in zip(RUNS, pool.map(one, RUNS)):
            print(f"{'PASS' if passed else 'FAIL'}  {test:<12} {seconds:5.0f} s  {text}")
            failed += not passed
    print(f"reset cut: {len(RUNS) - failed} of {len(RUNS)} runs passed, run time {time.time() - start:.0f} s")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
