#!/usr/bin/env bash
# =============================================================================
# signoff.sh  Sign-off of both levels and the project's own checks
# =============================================================================
# Usage: scripts/signoff.sh [tile|top|checks|summary|all]
#
# make signoff runs the parts as make targets, so that with make -j the
# tile's sign-off runs beside the top's flow and the own checks beside the
# top's sign-off:
#   tile     signoff of fst_tile with the release bars
#   top      signoff of monal_fst with the release bars (after tile, whose
#            run in build/signoff/fst_tile the top's levels check reads)
#   checks   the project's own checks on both routed levels
#   summary  every part's result; fails if any check failed or did not run
# Each part records one line a check in build/signoff/checks/PART.result
# and exits 0, so that every part runs; summary gives the verdict.
set -u
cd "$(dirname "$0")/.."

PART=${1:-all}
OUT=build/signoff/checks
mkdir -p "$OUT"
TILE_CORES=${SIGNOFF_TILE_CORES:-6}
TOP_CORES=${SIGNOFF_TOP_CORES:-10}
TILE=${TILE_DIR:-build/flow/fst_tile}
TOP=${TOP_DIR:-build/flow/monal_fst}
RESULT=""

check() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)"
    echo "PASS $name $((SECONDS - start))" >> "$RESULT"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
    echo "FAIL $name $((SECONDS - start))" >> "$RESULT"
  fi
}

begin() {
  RESULT=$OUT/$1.result
  : > "$RESULT"
}

spefs() {
  local dir=$1
  for corner in ss tt ff; do
    printf -- '--spef %s=%s/6_final_%s.spef ' "$corner" "$dir" "$corner"
  done
}

# -----------------------------------------------------------------------------
# signoff, with the release bars
# -----------------------------------------------------------------------------
# With --release an open item fails, so signoff exits 0 on SIGNOFF PASS
# alone. Each level's run goes to its default folder, build/signoff/NAME.
part_tile() {
  begin tile
  check signoff_tile signoff run signoff/fst_tile.toml --release -j "$TILE_CORES"
}

part_top() {
  begin top
  check signoff_top signoff run signoff/monal_fst.toml -D top="$TOP" --release -j "$TOP_CORES"
}

part_checks() {
  begin checks

  # ---------------------------------------------------------------------------
  # Scan and reset simulation
  # ---------------------------------------------------------------------------
  check scan_shift_tile scripts/scan_shift.sh fst_tile $TILE/6_final.v
  check scan_shift_top scripts/scan_shift.sh monal_fst $TOP/6_final.v $TILE/6_final.v
  check four_state_tile scripts/four_state.sh fst_tile $TILE/1_synth.v
  check four_state_top scripts/four_state.sh monal_fst $TOP/1_synth.v $TILE/1_synth.v

  # ---------------------------------------------------------------------------
  # Clock trees and threshold voltage mix
  # ---------------------------------------------------------------------------
  check clock_tree_tile scripts/check_clock_tree.sh --level fst_tile --db $TILE/7_eco.odb \
    $(spefs $TILE) --max-insertion 350 --max-skew 80 --out "$OUT/clock_tree_tile"
  check clock_tree_top scripts/check_clock_tree.sh --level monal_fst --db $TOP/7_eco.odb \
    --macro-views $TILE/fst_tile $(spefs $TOP) --max-insertion 595 --max-skew 100 \
    --out "$OUT/clock_tree_top"
  check trunk_layers openroad -python -exit scripts/check_floorplan.py --level monal_fst \
    --routed $TOP/7_eco.odb
  check slvt_tile python3 scripts/check_slvt.py $TILE/7_eco.odb
  check slvt_top python3 scripts/check_slvt.py $TOP/7_eco.odb --tile $TILE/7_eco.odb

  # ---------------------------------------------------------------------------
  # Hierarchy, power and latency
  # ---------------------------------------------------------------------------
  check flat_timing scripts/flat_timing.sh --tile-netlist $TILE/6_final.v --top-netlist $TOP/6_final.v \
    --tile-spef $TILE/6_final_CORNER.spef --top-spef $TOP/6_final_CORNER.spef --tile-view $TILE/fst_tile \
    --out "$OUT/flat_timing"
  check idle_power scripts/idle_power.sh
  check nonce_latency scripts/check_nonce_latency.sh
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# A part without its result file, or a result file without a line, counts
# as a failure: its checks did not run.
part_summary() {
  local passed=0 failed=0 failures="" part status name seconds
  for part in tile top checks; do
    if [ ! -s "$OUT/$part.result" ]; then
      failed=$((failed + 1))
      failures="$failures $part(not run)"
      continue
    fi
    while read -r status name seconds; do
      if [ "$status" = PASS ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        failures="$failures $name"
      fi
    done < "$OUT/$part.result"
  done
  if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

case $PART in
  tile)    part_tile ;;
  top)     part_top ;;
  checks)  part_checks ;;
  summary) part_summary ;;
  all)     rm -f "$OUT"/{tile,top,checks}.result; part_tile; part_top; part_checks; part_summary ;;
  *)       echo "usage: $0 [tile|top|checks|summary|all]"; exit 2 ;;
esac
