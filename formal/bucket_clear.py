#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bucket_clear.py
# Proof that the bucket store's registered range compares give the clears
# of clear_q
# ----------------------------------------------------------------------------

"""Prove that jz_bucket_store's clear_mask equals in_clear(bucket, clear_q).

The count update takes its clears from per-bucket compares registered a
cycle ahead (above_low_q, below_second_q, high_last_q), in place of the
range compares of clear_q itself. This script writes a copy of the module
with that equality asserted for all 64 buckets in every cycle after the
first, which starts in reset, and proves it by k-induction with SymbiYosys.

With --break it first damages the copy (the orbit's last bucket taken as
outside the first range) and must see the proof fail; it exits 0 only then.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

PROPERTY = """
  // Written by formal/bucket_clear.py: the property of the proof
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n);
    if (started) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        assert (clear_mask[bucket] == in_clear(6'(bucket), clear_q));
      end
    end
  end
endmodule
"""

DAMAGE = ("6'(bucket) <= LAST_BUCKET : below_second_q", "6'(bucket) < LAST_BUCKET : below_second_q")

SBY = """[options]
mode prove
depth 3
multiclock off

[engines]
smtbmc yices

[script]
read_slang --top jz_bucket_store bucket_store.sv
prep -top jz_bucket_store
async2sync

[files]
bucket_store.sv
"""


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl/jz_bucket_store.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="damage", action="store_true")
    args = parser.parse_args()

    text = pathlib.Path(args.rtl).read_text()
    end = text.rindex("endmodule")
    text = text[:end] + PROPERTY.lstrip("\n") + text[end + len("endmodule"):]
    if args.damage:
        if DAMAGE[0] not in text:
            print(f"FAIL the damage site '{DAMAGE[0]}' is not in {args.rtl}")
            return 1
        text = text.replace(DAMAGE[0], DAMAGE[1])

    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "bucket_store.sv").write_text(text)
    (work / "bucket_clear.sby").write_text(SBY)
    result = subprocess.run(["sby", "-f", "bucket_clear.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    passed = result.returncode == 0 and "DONE (PASS" in result.stdout

    if args.damage:
        if passed:
            print("FAIL the damaged copy passed the proof")
            return 1
        print("PASS the damaged copy failed the proof")
        return 0
    if passed:
        print("PASS clear_mask equals in_clear(bucket, clear_q) in every cycle (k-induction, depth 3)")
        return 0
    print(f"FAIL the proof did not pass, see {work / 'sby.log'}")
    for line in result.stdout.splitlines()[-8:]:
        print("  " + line)
    return 1


if __name__ == "__main__":
    sys.exit(main())
