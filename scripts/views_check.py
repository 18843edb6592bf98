#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py
# Hand-off views read back in the installed tools
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "typ", "fast")
VIEWS = (
    ["jizera_sme.gds", "jizera_sme.lef", "jizera_sme.v", "jizera_sme_physical.v",
     "jizera_sme_func.sdc", "jizera_sme_shift.sdc",
     "jizera_tile.lef", "jizera_tile.v", "jizera_tile_physical.v"]
    + [f"jizera_sme_{corner}.lib" for corner in CORNERS]
    + [f"jizera_tile_{corner}.lib" for corner in CORNERS]
    + [f"jizera_sme_{corner}.spef" for corner in CORNERS]
    + [f"jizera_tile_{corner}.spef" for corner in CORNERS]
)

# Lines of a session's log that the summary repeats
SUMMARY = re.compile(r"^(NOTE|SLACK|pins:|linked|parasitics|wrapper:|outline:|layout:)")

TIME_LIMIT = 1800


def sessions(views, work):
    openroad = ["openroad", "-no_init", "-exit", "-threads", "1"]
    sta = ["sta", "-no_init", "-threads", "1", "-exit"]
    python = os.environ.get("PYTHON_EXE", "")
    jobs = []
    jobs.append(("spef_tile", sta + ["scripts/views_readback.tcl"],
                 {"DESIGN": "jizera_tile", "NETLIST": "jizera_tile_physical.v", "SPEF": "1"}))
    jobs.append(("spef_top", sta + ["scripts/views_readback.tcl"],
                 {"DESIGN": "jizera_sme", "NETLIST": "jizera_sme_physical.v", "SPEF": "1"}))
    for corner in CORNERS:
        jobs.append((f"wrapper_{corner}", openroad + ["scripts/views_wrapper.tcl"], {"CORNER": corner}))
    for mode in ("func", "shift"):
        jobs.append((f"sdc_{mode}", sta + ["scripts/views_readback.tcl"],
                     {"DESIGN": "jizera_sme", "NETLIST": "jizera_sme.v", "MODE": mode}))
    jobs.append(("netlist_tile", sta + ["scripts/views_readback.tcl"],
                 {"DESIGN": "jizera_tile", "NETLIST": "jizera_tile.v"}))
    for design in ("jizera_tile", "jizera_sme"):
        jobs.append((f"physical_{design}", openroad + ["scripts/views_physical.tcl"], {"DESIGN": design}))
    jobs.append(("gds", [python, "scripts/views_gds.py", "--gds", f"{views}/jizera_sme.gds",
                         "--lef", f"{views}/jizera_sme.lef"], {}))
    common = {"VIEWS": str(views), "WORK": str(work), "THREADS": "1"}
    return [(name, command, {**common, **extra}) for name, command, extra in jobs]


def run(job, work):
    name, command, extra = job
    log = work / f"{name}.log"
    start = time.time()
    if not command[0]:
        return name, ["PYTHON_EXE is not set, so the GDS can't be read"], [], 0
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, env={**os.environ, **extra}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        return name, [f"can't start {command[0]}: {error}"], [], 0
    seconds = time.time() - start

    lines = log.read_text(errors="replace").splitlines()
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    reading = [line[8:] for line in lines if line.startswith("reading ")]
    done = any(line.endswith(": done") for line in lines)
    if code != 0 or not done:
        errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
        last = reading[-1] if reading else "nothing"
        failures.append(f"exit {code}, last read {last}: {errors[-1] if errors else 'no error line'}")
    return name, failures, [line for line in lines if SUMMARY.match(line)], seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    missing = [name for name in VIEWS
               if not (args.views / name).is_file() or (args.views / name).stat().st_size == 0]
    for name in missing:
        print(f"FAIL missing or empty view {args.views / name}")
    if missing:
        print(f"views-check: {len(missing)} views missing")
        return 1

    # One thread a session, as many sessions at once as THREADS allows
    workers = max(1, int(os.environ.get("THREADS", "4")))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda job: run(job, args.work), sessions(args.views, args.work)))

    failed = 0
    for name, failures, summary, seconds in results:
        print(f"{'FAIL' if failures else 'PASS'}  {name:<22} {seconds:6.0f} s")
        for line in summary:
            print(f"      {line}")
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        failed += bool(failures)
    print(f"views-check: {len(results) - failed} passed, {failed} failed, logs in {args.work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
