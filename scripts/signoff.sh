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
# Each part records one line a check in CHECKS_DIR/PART.result and exits
# 0, so that every part runs; summary gives the verdict.
#
# The inputs come from these variables, whose defaults are release 1.0's:
#   TILE_DIR          the tile's flow results (build/flow/fst_tile)
#   TOP_DIR           the top's flow results (build/flow/monal_fst)
#   SOURCE_DIR        root of the tb/, tests/, model/ and designs/ that the
#                     checks read (.)
#   RTL_DIR           RTL that the checks compile (rtl, or SOURCE_DIR/rtl
#                     when SOURCE_DIR is set)
#   TILE_CONFIG       the tile's configuration (signoff/fst_tile.toml)
#   TOP_CONFIG        the top's configuration (signoff/monal_fst.toml)
#   TILE_CONFIG_ARGS  the tile run's [vars] (-D tile=TILE_DIR)
#   TOP_CONFIG_ARGS   the top run's [vars] (-D top=TOP_DIR -D views=TILE_DIR)
#   TILE_SIGNOFF_DIR  the tile run's reports (signoff's own, build/signoff/NAME)
#   TOP_SIGNOFF_DIR   the top run's reports (likewise)
#   CHECKS_DIR        result and log of every check (build/signoff/checks)
#   WORK_DIR          root of the own checks' work folders (build)
# The top's levels check reads the tile run in build/signoff/fst_tile
# unless the top's configuration names another report, so a tile run sent
# elsewhere needs that entry. Every log begins with a line 'reads: ...'
# that names the files and folders the check was given.
set -u
cd "$(dirname "$0")/.."

PART=${1:-all}
OUT=${CHECKS_DIR:-build/signoff/checks}
mkdir -p "$OUT"
TILE_CORES=${SIGNOFF_TILE_CORES:-6}
TOP_CORES=${SIGNOFF_TOP_CORES:-10}
TILE=${TILE_DIR:-build/flow/fst_tile}
TOP=${TOP_DIR:-build/flow/monal_fst}
SOURCE=${SOURCE_DIR:-.}
RTL=${RTL_DIR:-${SOURCE_DIR:+${SOURCE_DIR%/}/}rtl}
WORK=${WORK_DIR:-build}
RESULT=""

# check NAME READS COMMAND...: READS heads the log
check() {
  local name=$1
  local reads=$2
  shift 2
  local log=$OUT/$name.log
  local start=$SECONDS
  if { echo "reads: $reads"; "$@"; } > "$log" 2>&1; then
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
# alone.
TILE_CONFIG=${TILE_CONFIG:-signoff/fst_tile.toml}
TOP_CONFIG=${TOP_CONFIG:-signoff/monal_fst.toml}
TILE_CONFIG_ARGS=${TILE_CONFIG_ARGS:-"-D tile=$TILE"}
TOP_CONFIG_ARGS=${TOP_CONFIG_ARGS:-"-D top=$TOP -D views=$TILE"}
TILE_SIGNOFF_ARGS=${TILE_SIGNOFF_DIR:+--out $TILE_SIGNOFF_DIR}
TOP_SIGNOFF_ARGS=${TOP_SIGNOFF_DIR:+--out $TOP_SIGNOFF_DIR}

part_tile() {
  begin tile
  check signoff_tile "$TILE_CONFIG $TILE_CONFIG_ARGS $TILE_SIGNOFF_ARGS" \
    signoff run "$TILE_CONFIG" $TILE_CONFIG_ARGS $TILE_SIGNOFF_ARGS --release -j "$TILE_CORES"
}

part_top() {
  begin top
  check signoff_top "$TOP_CONFIG $TOP_CONFIG_ARGS $TOP_SIGNOFF_ARGS" \
    signoff run "$TOP_CONFIG" $TOP_CONFIG_ARGS $TOP_SIGNOFF_ARGS --release -j "$TOP_CORES"
}

part_checks() {
  begin checks

  # ---------------------------------------------------------------------------
  # Scan and reset simulation
  # ---------------------------------------------------------------------------
  check scan_shift_tile "netlist $TILE/6_final.v, benches in $SOURCE/tb" \
    scripts/scan_shift.sh --sources "$SOURCE" --out "$WORK/netsim/scan_fst_tile" fst_tile $TILE/6_final.v
  check scan_shift_top "netlists $TOP/6_final.v $TILE/6_final.v, benches in $SOURCE/tb" \
    scripts/scan_shift.sh --sources "$SOURCE" --out "$WORK/netsim/scan_monal_fst" \
    monal_fst $TOP/6_final.v $TILE/6_final.v
  check four_state_tile "netlist $TILE/1_synth.v, benches in $SOURCE/tb, model in $SOURCE/model" \
    scripts/four_state.sh --sources "$SOURCE" --out "$WORK/netsim/x_fst_tile" fst_tile $TILE/1_synth.v
  check four_state_top "netlists $TOP/1_synth.v $TILE/1_synth.v, benches in $SOURCE/tb, model in $SOURCE/model" \
    scripts/four_state.sh --sources "$SOURCE" --out "$WORK/netsim/x_monal_fst" \
    monal_fst $TOP/1_synth.v $TILE/1_synth.v

  # ---------------------------------------------------------------------------
  # Clock trees and threshold voltage mix
  # ---------------------------------------------------------------------------
  check clock_tree_tile "database $TILE/7_eco.odb, SPEF $TILE/6_final_{ss,tt,ff}.spef, constraints/fst_tile.sdc" \
    scripts/check_clock_tree.sh --level fst_tile --db $TILE/7_eco.odb --sdc constraints/fst_tile.sdc \
    $(spefs $TILE) --max-insertion 350 --max-skew 80 --out "$OUT/clock_tree_tile"
  check clock_tree_top "database $TOP/7_eco.odb, SPEF $TOP/6_final_{ss,tt,ff}.spef, tile views $TILE/fst_tile_{ss,tt,ff}.lib $TILE/fst_tile.lef, constraints/monal_fst.sdc" \
    scripts/check_clock_tree.sh --level monal_fst --db $TOP/7_eco.odb --sdc constraints/monal_fst.sdc \
    --macro-views $TILE/fst_tile $(spefs $TOP) --max-insertion 595 --max-skew 100 \
    --out "$OUT/clock_tree_top"
  check trunk_layers "database $TOP/7_eco.odb" \
    openroad -python -exit scripts/check_floorplan.py --level monal_fst --routed $TOP/7_eco.odb
  check die_area "database $TOP/7_eco.odb" \
    openroad -python -exit scripts/check_die_area.py --max 250300 $TOP/7_eco.odb
  check slvt_tile "database $TILE/7_eco.odb" python3 scripts/check_slvt.py $TILE/7_eco.odb
  check slvt_top "databases $TOP/7_eco.odb $TILE/7_eco.odb" \
    python3 scripts/check_slvt.py $TOP/7_eco.odb --tile $TILE/7_eco.odb

  # ---------------------------------------------------------------------------
  # Hierarchy, power and latency
  # ---------------------------------------------------------------------------
  check flat_timing "netlists $TOP/6_final.v $TILE/6_final.v, SPEF $TOP/6_final_{ss,ff}.spef $TILE/6_final_{ss,ff}.spef, tile views $TILE/fst_tile_{ss,ff}.lib, constraints/monal_fst.sdc" \
    scripts/flat_timing.sh --tile-netlist $TILE/6_final.v --top-netlist $TOP/6_final.v \
    --tile-spef $TILE/6_final_CORNER.spef --top-spef $TOP/6_final_CORNER.spef --tile-view $TILE/fst_tile \
    --sdc constraints/monal_fst.sdc --out "$OUT/flat_timing"
  check idle_power "netlists $TOP/6_final.v $TILE/6_final.v, SPEF $TOP/6_final_tt.spef $TILE/6_final_tt.spef, RTL $RTL, benches in $SOURCE/tb, $SOURCE/designs/fst_tile.json, constraints/monal_fst.sdc" \
    scripts/idle_power.sh --tile-netlist $TILE/6_final.v --top-netlist $TOP/6_final.v \
    --corner TT --tile-spef $TILE/6_final_tt.spef --top-spef $TOP/6_final_tt.spef \
    --sources "$SOURCE" --rtl "$RTL" --sdc constraints/monal_fst.sdc --out "$WORK/power/run"
  check nonce_latency "RTL $RTL, bench and cases in $SOURCE/tests, model in $SOURCE/model" \
    scripts/check_nonce_latency.sh --sources "$SOURCE" --rtl "$RTL" --out "$WORK/latency"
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
