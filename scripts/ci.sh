#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks: model, benches, mutants, tile placement, early sign-off
# =============================================================================
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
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
  signoff_step tile_function signoff/fst_tile.toml --only lock,design,bench,coverage,mutants
  signoff_step top_function signoff/monal_fst.toml --only lock,design,bench,coverage,mutants
  step sampler_bench env BENCH_JOBS=2 BUILD=$CI_DIR/tb_sampler bash tb/run_sampler.sh
  step nonce_latency_selftest scripts/check_nonce_latency.sh --selftest
  step nonce_latency scripts/check_nonce_latency.sh
  echo "$passed $failed$failures" > "$CI_DIR/function.result"
) &
function_job=$!

step tile_place make ci-flow NUM_CORES="$FLOW_CORES"
step tile_views_placed make tile-abstract-placed NUM_CORES="$FLOW_CORES"
step top_synth make top-synth NUM_CORES="$FLOW_CORES"
wait "$function_job"
function_passed=0
function_failed=1
function_failures=" function_checks"
if [ -f "$CI_DIR/function.result" ]; then
  read -r function_passed function_failed function_failures < "$CI_DIR/function.result"
fi
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures="$failures ${function_failures:-}"

# -----------------------------------------------------------------------------
# Early sign-off of both levels
# -----------------------------------------------------------------------------

signoff_step tile_early signoff/fst_tile.toml --early build/flow/fst_tile/4_place.odb
signoff_step top_early signoff/monal_fst.toml -D views=build/flow/fst_tile/placed \
  --early build/flow/monal_fst/1_synth.v

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
