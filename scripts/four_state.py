#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py
# Four-state reset simulation of the top netlist in Icarus
# ----------------------------------------------------------------------------

"""Top and tile netlists after each reset, on the kit's cell and SRAM models.

The kit's flip-flop outputs have no delay, so a flop behind a clock tree or
a clock gate takes the new value of a flop on the plain clock. The models
are therefore copied under the work folder with 100 ps on every flop and
latch output.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

OUTPUT_DELAY_NS = 0.1
STORAGE = re.compile(r"\bihp_(dff|latch_r|latch_s|latch_sr)")


def delayed_models(source, target):
    """The kit's cell models with a delay on the outputs of flops and latches."""
    text = pathlib.Path(source).read_text()
    blocks = re.split(r"(?=^`timescale)", text, flags=re.MULTILINE)
    changed = 0
    for index, block in enumerate(blocks):
        if not STORAGE.search(block) or "GCLK" in block:
            continue
        block, count = re.subn(r"^(\s*)(buf|not) \((Q|Q_N),", rf"\1\2 #({OUTPUT_DELAY_NS}) (\3,", block,
                               flags=re.MULTILINE)
        blocks[index] = block
        changed += count
    header = (f"// Written by scripts/four_state.py from {source}, with {OUTPUT_DELAY_NS} ns\n"
              "// on every flop and latch output. Do not edit.\n")
    pathlib.Path(target).write_text(header + "".join(blocks))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    start = time.time()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "result.txt").unlink(missing_ok=True)
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"

    models = work / "sg13g2_stdcell_delayed.v"
    changed = delayed_models(cells / "sg13g2_stdcell.v", models)
    if changed == 0:
        print("FAIL four_state: no flop output found in the kit's cell models")
        return 1
    print(f"cell models {cells / 'sg13g2_stdcell.v'}, {changed} flop and latch outputs delayed")

    sram_models = [srams / f"{name}.v" for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
    root = pathlib.Path(__file__).resolve().parent.parent
    sources = [root / "tb" / "four_state_tb.sv", *arguments.netlist, models, cells / "sg13g2_udp.v", *sram_models]
    for source in sources:
        if not pathlib.Path(source).is_file():
            print(f"FAIL four_state: missing {source}")
            return 1
    print("netlists " + ", ".join(arguments.netlist))

    compile_run = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb",
                                  "-o", str(work / "four_state.vvp"), *map(str, sources)],
                                 capture_output=True, text=True)
    (work / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(f"FAIL four_state: iverilog failed, see {work / 'compile.log'}")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL four_state: simulation ran past {arguments.timeout} s")
        return 1
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "KNOWN", "CHECKED")):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOUR STATE ")]
    seconds = time.time() - start
    if run.returncode != 0 or not verdicts:
        print(f"FAIL four_state: no verdict, see {work / 'simulation.log'}")
        return 1
    passed = verdicts[-1] == "FOUR STATE PASS"
    summary = f"four_state jizera_sme: {'PASS' if passed else 'FAIL'}, {seconds:.0f} s"
    print(summary)
    (work / "result.txt").write_text(summary + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
