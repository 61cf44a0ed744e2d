#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks: model, benches, mutants, tile placement, early sign-off
# =============================================================================
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
rm -f "$CI_DIR"/*.result
FLOW_CORES=${FLOW_CORES:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=$CI_DIR/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL and 2 on an unreadable configuration.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j "$SIGNOFF_CORES" --out "$CI_DIR/signoff_$name"
}

# -----------------------------------------------------------------------------
# Model and generated files
# -----------------------------------------------------------------------------

step model_tests python3 tests/test_model.py
step transcript_crosscheck python3 tests/crosscheck_transcript.py
step constants_current bash -c 'python3 model/gen_constants.py --stdout | cmp - rtl/fst_round_constants.sv'

# -----------------------------------------------------------------------------
# Function at both levels, beside the tile's placement
# -----------------------------------------------------------------------------

(
  passed=0
  failed=0
  failures=""
  signoff_step top_function signoff/monal_fst.toml --only lock,design,bench,coverage,mutants
  step sampler_bench env BENCH_JOBS=2 BUILD=$CI_DIR/tb_sampler bash tb/run_sampler.sh
  step status_bench env BENCH_JOBS=2 BUILD=$CI_DIR/tb_status bash tb/run_status.sh
  step nonce_latency_selftest scripts/check_nonce_latency.sh --selftest
  step nonce_latency scripts/check_nonce_latency.sh
  echo "$passed $failed$failures" > "$CI_DIR/function.result"
) &
function_job=$!

# The tile's function and the top's synthesis need no layout, so they run
# beside the tile's flow too, in a group of their own.
(
  passed=0
  failed=0
  failures=""
  signoff_step tile_function signoff/fst_tile.toml --only lock,design,bench,coverage,mutants
  step top_synth make top-synth NUM_CORES="$FLOW_CORES"
  echo "$passed $failed$failures" > "$CI_DIR/top_synth.result"
) &
top_synth_job=$!

step tile_place make ci-flow NUM_CORES="$FLOW_CORES"

# The metal-only stage's patch reader on the placed tile: it accepts the
# tile's control patch and refuses a patch with each kind of fault.
step eco_patch_reader env PATCH_DB=build/flow/fst_tile/4_place.odb PATCH_DIR="$CI_DIR/patch_reader" \
  openroad -no_init -no_splash -exit tests/eco/patch_reader.tcl

# The ECO stage's restore of the clock rules' wires and its gap check, on
# wires drawn on the placed tile: it puts a rule's wire back and flags a
# gap under the rule's spacing, a moved clock wire and an unknown net.
step eco_wires env WIRES_DB=build/flow/fst_tile/4_place.odb WIRES_DIR="$CI_DIR/eco_wires" \
  openroad -python -exit tests/eco/eco_wires_test.py

# -----------------------------------------------------------------------------
# Early sign-off of both levels
# -----------------------------------------------------------------------------
# The tile's early sign-off reads its placed database alone, so it runs
# beside the placed tile's views, which the top's early sign-off reads.

(
  passed=0
  failed=0
  failures=""
  signoff_step tile_early signoff/fst_tile.toml --early build/flow/fst_tile/4_place.odb
  echo "$passed $failed$failures" > "$CI_DIR/tile_early.result"
) &
tile_early_job=$!

step tile_views_placed make tile-abstract-placed NUM_CORES="$FLOW_CORES"
wait "$top_synth_job"
signoff_step top_early signoff/monal_fst.toml -D views=build/flow/fst_tile/placed \
  --early build/flow/monal_fst/1_synth.v

# A group without its result file counts as one failure.
collect() {
  local job=$1 name=$2 group_passed=0 group_failed=1 group_failures=" $2"
  wait "$job" 2> /dev/null
  if [ -f "$CI_DIR/$name.result" ]; then
    read -r group_passed group_failed group_failures < "$CI_DIR/$name.result"
  fi
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  failures="$failures ${group_failures:-}"
}
collect "$function_job" function
collect "$top_synth_job" top_synth
collect "$tile_early_job" tile_early

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
