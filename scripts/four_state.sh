#!/usr/bin/env bash
# =============================================================================
# four_state.sh
# Four-state reset and first-grind simulation of a netlist
# =============================================================================

set -u
cd "$(dirname "$0")/.."


usage() {
  echo "usage: $0 [--selftest] [--sources DIR] [--out DIR] fst_tile|monal_fst [NETLIST [TILE_NETLIST]]" >&2
  echo "  --sources DIR   root of tb/ and model/ (.)" >&2
  echo "  --out DIR       work folder, emptied first (build/netsim/x_LEVEL or x_LEVEL_selftest)" >&2
  exit 2
}

selftest=0
SOURCES=.
BUILD=""
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1; shift ;;
    --sources)  [ $# -ge 2 ] || usage; SOURCES=$2; shift 2 ;;
    --out)      [ $# -ge 2 ] || usage; BUILD=$2; shift 2 ;;
    *)          break ;;
  esac
done
[ $# -ge 1 ] && [ $# -le 3 ] || usage
LEVEL=$1
case "$LEVEL" in
  fst_tile)
    NETLIST=${2:-build/flow/fst_tile/1_synth.v}
    TILE_NETLIST=
    PLANT_PORT=chain_out_job_valid
    PLANT_FLOP=
    ;;
  monal_fst)
    NETLIST=${2:-build/flow/monal_fst/1_synth.v}
    TILE_NETLIST=${3:-build/flow/fst_tile/1_synth.v}
    PLANT_PORT=cmd_ready
    PLANT_FLOP="u_control.partial_round_q[0]"
    ;;
  *)
    usage
    ;;
esac
[ "$LEVEL" = fst_tile ] && [ $# -eq 3 ] && usage

if [ -z "$BUILD" ]; then
  BUILD=build/netsim/x_$LEVEL
  [ $selftest -eq 1 ] && BUILD=build/netsim/x_${LEVEL}_selftest
fi
BENCH=tb/fourstate
[ "$SOURCES" = . ] || BENCH=${SOURCES%/}/$BENCH

MEASURE_WIDTH=24
source scripts/netsim_common.sh

# The netlist with its cells renamed to their RVT twins
prepare() {
  if [ ! -f "$1" ]; then
    echo "netlist $1 does not exist"
    return 1
  fi
  rvt_copy "$1" "$2"
}

# -----------------------------------------------------------------------------
# Bench build and runs
# -----------------------------------------------------------------------------

# build_bench LABEL LEVEL_NETLIST [TILE_NETLIST]
build_bench() {
  local label=$1
  shift
  local define=LEVEL_FST_TILE
  [ "$LEVEL" = monal_fst ] && define=LEVEL_MONAL_FST

  # The kit's combinational models, with its sequential cells replaced
  if ! measured "${label}_build" iverilog -g2012 -D$define -s four_state_tb -o "$BUILD/$label.vvp" \
      "$BENCH/four_state_tb.sv" "$@" "$BENCH/x_cells.v" \
      "$KIT_MODELS"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$KIT_MODELS"/empty.v \
      > "$BUILD/$label.build.log" 2>&1; then
    head -n 20 "$BUILD/$label.build.log"
    echo "FOUR STATE FAIL: the testbench did not build, see $BUILD/$label.build.log"
    return 1
  fi
}

# run_bench LABEL RUN [PLUSARG...]
run_bench() {
  local label=$1
  local run=$2
  shift 2
  measured "${run}_run" vvp -n "$BUILD/$label.vvp" "$@" > "$BUILD/$run.log" 2>&1
  grep -E '^(core_rst_n|cfg_rst_n|ran|CONTROL|INFO|GRIND|watchdog) ' "$BUILD/$run.log"
  grep -q -x "BENCH PASS" "$BUILD/$run.log"
}

rm -rf "$BUILD"
mkdir -p "$BUILD"
prepare "$NETLIST" "$BUILD/$LEVEL.v" || exit 1
sources=("$BUILD/$LEVEL.v")
if [ -n "$TILE_NETLIST" ]; then
  prepare "$TILE_NETLIST" "$BUILD/fst_tile.v" || exit 1
  sources+=("$BUILD/fst_tile.v")
fi

# The top grinds in the first cycle after its core reset. Difficulty 4 puts
# the lowest passing nonce (5, tile 5) in the first batch, so the grind takes
# one batch and the permutation that consumes its tested word.
GRIND_DIFFICULTY=4
grind=()
if [ "$LEVEL" = monal_fst ]; then
  if ! case_args=$(python3 "$BENCH/grind_case.py" --difficulty $GRIND_DIFFICULTY); then
    echo "FOUR STATE FAIL: the model gave no grind case"
    exit 1
  fi
  read -r -a grind <<< "$case_args"
fi

if [ $selftest -eq 0 ]; then
  build_bench bench "${sources[@]}" || exit 1
  run="reset"
  [ "$LEVEL" = monal_fst ] && run="grind"
  if run_bench bench $run "${grind[@]}"; then
    echo "FOUR STATE PASS: $LEVEL"
    exit 0
  fi
  echo "FOUR STATE FAIL: $LEVEL"
  exit 1
fi

# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

# The register behind one control output is fed from its own output, so
# reset never reaches it. The reset run must fail and name that output.
python3 "$BENCH/plant_unknown.py" --level "$LEVEL" --netlist "$BUILD/$LEVEL.v" \
  --port $PLANT_PORT --out "$BUILD/planted.v" || exit 2
planted_sources=("$BUILD/planted.v" "${sources[@]:1}")
build_bench planted "${planted_sources[@]}" || exit 2
run_bench planted planted +reset_only
status=$?
unknown=$(awk '/^CONTROL/ && / unknown / {print $2}' "$BUILD/planted.log" | tr '\n' ' ')
verdict=0
if [ $status -ne 0 ] && [[ " $unknown" == *" $PLANT_PORT "* ]]; then
  echo "selftest: $PLANT_PORT with its reset path open is reported, as expected"
else
  echo "selftest: $PLANT_PORT with its reset path open gave unknown controls '$unknown'"
  verdict=1
fi

# A tile schedule register left unknown. The idle tiles hide it from the
# reset run, which must pass, and the grind must fail on it.
if [ -n "$PLANT_FLOP" ]; then
  python3 "$BENCH/plant_unknown.py" --level fst_tile --netlist "$BUILD/fst_tile.v" \
    --flop "$PLANT_FLOP" --out "$BUILD/planted_tile.v" || exit 2
  build_bench planted_tile "$BUILD/$LEVEL.v" "$BUILD/planted_tile.v" || exit 2
  run_bench planted_tile planted_tile_reset +reset_only
  reset_status=$?
  run_bench planted_tile planted_tile_grind "${grind[@]}"
  grind_status=$?
  if [ $reset_status -eq 0 ] && [ $grind_status -ne 0 ]; then
    echo "selftest: tile $PLANT_FLOP left unknown passes the reset run and fails the grind, as expected"
  else
    echo "selftest: tile $PLANT_FLOP left unknown gave reset run status $reset_status and grind status $grind_status"
    verdict=1
  fi
fi

if [ $verdict -eq 0 ]; then
  echo "SELFTEST PASS"
  exit 0
fi
echo "SELFTEST FAIL"
exit 1
