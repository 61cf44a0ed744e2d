#!/usr/bin/env bash
# =============================================================================
# four_state.sh
# Four-state reset simulation of a gate-level netlist
# =============================================================================

set -u
cd "$(dirname "$0")/.."

KIT_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CPUS=${CPUS:-}

usage() {
  echo "usage: $0 [--selftest] fst_tile|monal_fst [NETLIST [TILE_NETLIST]]" >&2
  exit 2
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
[ $# -ge 1 ] && [ $# -le 3 ] || usage
LEVEL=$1
case "$LEVEL" in
  fst_tile)
    NETLIST=${2:-build/flow/fst_tile/1_synth.v}
    TILE_NETLIST=
    PLANT_PORT=chain_out_job_valid
    ;;
  monal_fst)
    NETLIST=${2:-build/flow/monal_fst/1_synth.v}
    TILE_NETLIST=${3:-build/flow/fst_tile/1_synth.v}
    PLANT_PORT=cmd_ready
    ;;
  *)
    usage
    ;;
esac
[ "$LEVEL" = fst_tile ] && [ $# -eq 3 ] && usage

BUILD=build/netsim/x_$LEVEL
[ $selftest -eq 1 ] && BUILD=build/netsim/x_${LEVEL}_selftest

PIN=()
[ -n "$CPUS" ] && PIN=(taskset -c "$CPUS")

# Wall time and peak memory of one step, reported on the script's own output
exec 3>&1
measured() {
  local label=$1
  shift
  local start=$SECONDS
  /usr/bin/time -f "%M" -o "$BUILD/$label.rss" "${PIN[@]}" "$@"
  local status=$?
  printf "%-14s %6d s %7d MB\n" "$label" $((SECONDS - start)) \
    $(( $(tail -n 1 "$BUILD/$label.rss" 2>/dev/null || echo 0) / 1024 )) >&3
  return $status
}

# Every cell is renamed to its RVT twin, the only threshold the kit has
# models for.
prepare() {
  if [ ! -f "$1" ]; then
    echo "netlist $1 does not exist"
    return 1
  fi
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$1" > "$2"
}

# -----------------------------------------------------------------------------
# One reset run
# -----------------------------------------------------------------------------

# run_reset LABEL LEVEL_NETLIST [TILE_NETLIST]
run_reset() {
  local label=$1
  shift
  local define=LEVEL_FST_TILE
  [ "$LEVEL" = monal_fst ] && define=LEVEL_MONAL_FST

  # The kit's combinational models, with its sequential cells replaced
  if ! measured "${label}_build" iverilog -g2012 -D$define -s four_state_tb -o "$BUILD/$label.vvp" \
      tb/fourstate/four_state_tb.sv "$@" tb/fourstate/x_cells.v \
      "$KIT_MODELS"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$KIT_MODELS"/empty.v \
      > "$BUILD/$label.build.log" 2>&1; then
    head -n 20 "$BUILD/$label.build.log"
    echo "FOUR STATE FAIL: the testbench did not build, see $BUILD/$label.build.log"
    return 1
  fi

  measured "${label}_run" vvp -n "$BUILD/$label.vvp" > "$BUILD/$label.log" 2>&1
  grep -E '^(core_rst_n|cfg_rst_n|ran|CONTROL|INFO|watchdog) ' "$BUILD/$label.log"
  if grep -q -x "BENCH PASS" "$BUILD/$label.log"; then
    echo "FOUR STATE PASS: $LEVEL"
    return 0
  fi
  echo "FOUR STATE FAIL: $LEVEL"
  return 1
}

rm -rf "$BUILD"
mkdir -p "$BUILD"
prepare "$NETLIST" "$BUILD/$LEVEL.v" || exit 1
sources=("$BUILD/$LEVEL.v")
if [ -n "$TILE_NETLIST" ]; then
  prepare "$TILE_NETLIST" "$BUILD/fst_tile.v" || exit 1
  sources+=("$BUILD/fst_tile.v")
fi

if [ $selftest -eq 0 ]; then
  run_reset reset "${sources[@]}"
  exit $?
fi

# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

# The register behind one control output is fed from its own output, so
# reset never reaches it. The run must fail and name that output.
python3 tb/fourstate/plant_unknown.py --level "$LEVEL" --netlist "$BUILD/$LEVEL.v" \
  --port $PLANT_PORT --out "$BUILD/planted.v" || exit 2
sources[0]=$BUILD/planted.v
run_reset planted "${sources[@]}"
status=$?
unknown=$(awk '/^CONTROL/ && / unknown / {print $2}' "$BUILD/planted.log" | tr '\n' ' ')
if [ $status -ne 0 ] && [[ " $unknown" == *" $PLANT_PORT "* ]]; then
  echo "selftest: $PLANT_PORT with its reset path open is reported, as expected"
  echo "SELFTEST PASS"
  exit 0
fi
echo "selftest: $PLANT_PORT with its reset path open gave unknown controls '$unknown'"
echo "SELFTEST FAIL"
exit 1
