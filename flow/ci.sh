#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Landing checks, counted step by step
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci/steps

# Runs one step with its log and leaves PASS or FAIL in build/ci/steps.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo PASS > "build/ci/steps/$name"
    printf 'PASS  %-12s %5d s\n' "$name" $((SECONDS - start))
  else
    echo FAIL > "build/ci/steps/$name"
    printf 'FAIL  %-12s %5d s, see build/ci/%s.log\n' "$name" $((SECONDS - start)) "$name"
    tail -20 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# The tile through placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply. Its
# steps run beside the others, four threads each.
tile_steps() {
  step tile_flow    make tile
  step tile_early   signoff run signoff/jizera_tile.toml -j 4 --early build/jizera_tile/place.odb --out build/ci/tile_early
  step targets      make check-targets
  step targets_bad  make check-targets-fails
}

top_steps() {
  step bench        signoff run signoff/jizera_sme.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/bench
  step top_synth    make top-synth
  step top_early    signoff run signoff/jizera_sme.toml -j 4 --early build/jizera_sme/synth.v --out build/ci/top_early
  step model        python3 -m pytest -q model
  step probe        make readout-probe
  step probe_fails  make readout-probe-fails
  step clear_proof  make clear-proof
  step clear_bad    make clear-proof-fails
  step reset_cut    make reset-cut THREADS=2
  step antenna_cases make antenna-strict-cases
}

tile_steps &
top_steps
wait

passed=$(grep -l PASS build/ci/steps/* | wc -l)
failed=$(grep -l FAIL build/ci/steps/* | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
