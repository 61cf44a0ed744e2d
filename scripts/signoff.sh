#!/usr/bin/env bash
# =============================================================================
# signoff.sh  Sign-off of both levels and the project's own checks
# =============================================================================
set -u
cd "$(dirname "$0")/.."

OUT=build/signoff/checks
mkdir -p "$OUT"
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
TILE=${TILE_DIR:-build/flow/fst_tile}
TOP=${TOP_DIR:-build/flow/monal_fst}
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

spefs() {
  local dir=$1
  for corner in ss tt ff; do
    printf -- '--spef %s=%s/6_final_%s.spef ' "$corner" "$dir" "$corner"
  done
}

# -----------------------------------------------------------------------------
# signoff, tile first
# -----------------------------------------------------------------------------
# signoff exits 0 on OPEN, where every miss stands in signoff/pending, and
# 1 on FAIL.
check signoff_tile signoff run signoff/fst_tile.toml -j "$SIGNOFF_CORES"
check signoff_top signoff run signoff/monal_fst.toml -D top="$TOP" -j "$SIGNOFF_CORES"

# -----------------------------------------------------------------------------
# Scan and reset simulation
# -----------------------------------------------------------------------------
check scan_shift_tile scripts/scan_shift.sh fst_tile $TILE/6_final.v
check scan_shift_top scripts/scan_shift.sh monal_fst $TOP/6_final.v $TILE/6_final.v
check four_state_tile scripts/four_state.sh fst_tile $TILE/1_synth.v
check four_state_top scripts/four_state.sh monal_fst $TOP/1_synth.v $TILE/1_synth.v

# -----------------------------------------------------------------------------
# Clock trees and threshold voltage mix
# -----------------------------------------------------------------------------
check clock_tree_tile scripts/check_clock_tree.sh --level fst_tile --db $TILE/7_eco.odb \
  $(spefs $TILE) --max-insertion 350 --max-skew 80 --out "$OUT/clock_tree_tile"
check clock_tree_top scripts/check_clock_tree.sh --level monal_fst --db $TOP/7_eco.odb \
  --macro-views $TILE/fst_tile $(spefs $TOP) --max-insertion 595 --max-skew 100 \
  --out "$OUT/clock_tree_top"
check trunk_layers openroad -python -exit scripts/check_floorplan.py --level monal_fst \
  --routed $TOP/7_eco.odb
check slvt_tile python3 scripts/check_slvt.py $TILE/7_eco.odb
check slvt_top python3 scripts/check_slvt.py $TOP/7_eco.odb --tile $TILE/7_eco.odb

# -----------------------------------------------------------------------------
# Hierarchy, power and latency
# -----------------------------------------------------------------------------
check flat_timing scripts/flat_timing.sh --tile-netlist $TILE/6_final.v --top-netlist $TOP/6_final.v \
  --tile-spef $TILE/6_final_CORNER.spef --top-spef $TOP/6_final_CORNER.spef --tile-view $TILE/fst_tile \
  --out "$OUT/flat_timing"
check idle_power scripts/idle_power.sh
check nonce_latency scripts/check_nonce_latency.sh

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
