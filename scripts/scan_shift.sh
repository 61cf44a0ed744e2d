#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# =============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-2}

usage() {
  echo "usage: $0 [--selftest] [--sources DIR] [--out DIR] fst_tile|monal_fst [NETLIST [TILE_NETLIST]]" >&2
  echo "       a netlist may be a .v file or an OpenROAD .odb database" >&2
  echo "  --sources DIR   root of tb/ (.)" >&2
  echo "  --out DIR       work folder, emptied first (build/netsim/scan_LEVEL or scan_LEVEL_selftest)" >&2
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
  fst_tile)  NETLIST=${2:-build/flow/fst_tile/6_final.v}; TILE_NETLIST= ;;
  monal_fst) NETLIST=${2:-build/flow/monal_fst/6_final.v}; TILE_NETLIST=${3:-build/flow/fst_tile/6_final.v} ;;
  *)         usage ;;
esac
[ "$LEVEL" = fst_tile ] && [ $# -eq 3 ] && usage

if [ -z "$BUILD" ]; then
  BUILD=build/netsim/scan_$LEVEL
  [ $selftest -eq 1 ] && BUILD=build/netsim/scan_${LEVEL}_selftest
fi
BENCH=tb/scan
[ "$SOURCES" = . ] || BENCH=${SOURCES%/}/$BENCH

source scripts/netsim_common.sh

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# A database is written out as Verilog first, and its cells are renamed to
# their RVT twins.
prepare() {
  local source=$1
  local name=$2
  if [ ! -f "$source" ]; then
    echo "netlist $source does not exist"
    return 1
  fi
  local verilog=$source
  if [ "${source##*.}" = odb ]; then
    verilog=$BUILD/$name.written.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$verilog" > "$BUILD/$name.write.tcl"
    if ! "${PIN[@]}" openroad -no_init -no_splash -exit -threads 1 "$BUILD/$name.write.tcl" > "$BUILD/$name.write.log" 2>&1; then
      echo "writing $source failed, see $BUILD/$name.write.log"
      return 1
    fi
  fi
  rvt_copy "$verilog" "$BUILD/$name.v"
}

# -----------------------------------------------------------------------------
# One shift run
# -----------------------------------------------------------------------------

# run_shift LEVEL_NETLIST [TILE_NETLIST]: trace, build and shift. Both
# netlists are the prepared copies under $BUILD.
run_shift() {
  local netlists=(--netlist "$1")
  local sources=("$1")
  if [ -n "${2:-}" ]; then
    netlists+=(--netlist "$2")
    sources+=("$2")
  fi

  # Trace
  python3 "$BENCH/scan_chains.py" trace --level "$LEVEL" "${netlists[@]}" \
    --report "$BUILD/chains.csv" --vectors "$BUILD/shift.mem" | tee "$BUILD/trace.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "SCAN SHIFT FAIL: chain trace"
    return 1
  fi
  local cycles bits
  cycles=$(awk '/^VECTOR_CYCLES/ {print $2}' "$BUILD/trace.log")
  bits=$(awk '/^VECTOR_BITS/ {print $2}' "$BUILD/trace.log")

  # Build
  local options=(-DLEVEL_FST_TILE)
  [ "$LEVEL" = monal_fst ] && options=(-DLEVEL_MONAL_FST --hierarchical "$BENCH/scan_shift.vlt")
  rm -rf "$BUILD/obj"
  if ! measured build verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "${options[@]}" \
      --top-module scan_shift_tb -Mdir "$BUILD/obj" -o scan_shift \
      "$BENCH/scan_shift_tb.sv" "${sources[@]}" "$BENCH/scan_cells.v" \
      "$KIT_MODELS"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$KIT_MODELS"/empty.v \
      > "$BUILD/build.log" 2>&1; then
    grep -E '^%Error' "$BUILD/build.log" | head -n 20
    echo "SCAN SHIFT FAIL: the testbench did not build, see $BUILD/build.log"
    return 1
  fi

  # Shift
  measured shift "$BUILD/obj/scan_shift" +vectors="$BUILD/shift.mem" +cycles="$cycles" \
    > "$BUILD/shift.log" 2>&1
  grep -E '^(chain|shift) ' "$BUILD/shift.log"

  # Every chain must have compared its whole pattern.
  local short
  short=$(awk -v bits="$bits" '/^chain / && $4 != bits {print $2}' "$BUILD/shift.log" | tr '\n' ' ')
  if [ -n "$short" ]; then
    echo "chains $short compared fewer than $bits bits"
  fi
  if [ -z "$short" ] && grep -q -x "BENCH PASS" "$BUILD/shift.log"; then
    echo "SCAN SHIFT PASS: $LEVEL"
    return 0
  fi
  echo "SCAN SHIFT FAIL: $LEVEL"
  return 1
}

rm -rf "$BUILD"
mkdir -p "$BUILD"
prepare "$NETLIST" "$LEVEL" || exit 1
if [ -n "$TILE_NETLIST" ]; then
  prepare "$TILE_NETLIST" fst_tile || exit 1
  TILE_COPY=$BUILD/fst_tile.v
else
  TILE_COPY=
fi

if [ $selftest -eq 0 ]; then
  run_shift "$BUILD/$LEVEL.v" $TILE_COPY
  exit $?
fi

# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

# A scan input tied low must stop the trace. A scan enable tied low is
# invisible to the trace and must fail the shift of its chain alone. At
# the top the enable fault goes into a tile chain as well, which then
# fails in both rows.
if [ "$LEVEL" = monal_fst ]; then
  cut_chain=8
  enable_chain=9
  tile_chain=1
  expected_chains="1 5 9 "
else
  cut_chain=2
  enable_chain=1
  expected_chains="1 "
fi
failures=0
tile_args=()
[ -n "$TILE_COPY" ] && tile_args=(--netlist "$TILE_COPY")

python3 "$BENCH/scan_chains.py" plant --level "$LEVEL" --netlist "$BUILD/$LEVEL.v" "${tile_args[@]}" \
  --fault cut --chain $cut_chain --out "$BUILD/cut.v" || exit 2
python3 "$BENCH/scan_chains.py" trace --level "$LEVEL" --netlist "$BUILD/cut.v" "${tile_args[@]}" \
  > "$BUILD/cut.log" 2>&1
cut_status=$?
if [ $cut_status -eq 1 ] && grep -q "^FAULT chain $cut_chain stops" "$BUILD/cut.log"; then
  echo "selftest: the cut chain $cut_chain stops the trace, as expected"
else
  cat "$BUILD/cut.log"
  echo "selftest: the cut chain $cut_chain was not reported"
  failures=$((failures + 1))
fi

python3 "$BENCH/scan_chains.py" plant --level "$LEVEL" --netlist "$BUILD/$LEVEL.v" "${tile_args[@]}" \
  --fault enable --chain $enable_chain --out "$BUILD/enable.v" || exit 2
enable_tile=
if [ -n "$TILE_COPY" ]; then
  python3 "$BENCH/scan_chains.py" plant --level fst_tile --netlist "$TILE_COPY" \
    --fault enable --chain $tile_chain --out "$BUILD/enable_tile.v" || exit 2
  enable_tile=$BUILD/enable_tile.v
fi
run_shift "$BUILD/enable.v" $enable_tile > "$BUILD/enable.log" 2>&1
enable_status=$?
cat "$BUILD/enable.log"
bad_chains=$(awk '/^chain / && $6 != 0 {print $2}' "$BUILD/shift.log" | tr '\n' ' ')
if [ $enable_status -ne 0 ] && [ "$bad_chains" = "$expected_chains" ]; then
  echo "selftest: the scan enables tied low fail chains ${bad_chains% } alone, as expected"
else
  echo "selftest: the scan enables tied low gave failing chains '$bad_chains', expected '$expected_chains'"
  failures=$((failures + 1))
fi

# The same build, told to expect the wrong polarity on chain 0, must fail
# that chain on every bit.
enable_args=(--netlist "$BUILD/enable.v")
[ -n "$enable_tile" ] && enable_args+=(--netlist "$enable_tile")
python3 "$BENCH/scan_chains.py" trace --level "$LEVEL" "${enable_args[@]}" \
  --vectors "$BUILD/inverted.mem" --invert-chain 0 > "$BUILD/inverted_trace.log" 2>&1 || exit 2
cycles=$(awk '/^VECTOR_CYCLES/ {print $2}' "$BUILD/inverted_trace.log")
"${PIN[@]}" "$BUILD/obj/scan_shift" +vectors="$BUILD/inverted.mem" +cycles="$cycles" > "$BUILD/inverted.log" 2>&1
chain_zero=$(awk '/^chain 0 / {print $4, $6, $10}' "$BUILD/inverted.log")
read -r compared mismatches inverted <<< "$chain_zero"
if [ -n "$chain_zero" ] && [ "$compared" -gt 0 ] && [ "$mismatches" = "$compared" ] && [ "$inverted" = 0 ] \
    && grep -q -x "BENCH FAIL" "$BUILD/inverted.log"; then
  echo "selftest: the wrong polarity on chain 0 misses all $compared bits, as expected"
else
  echo "selftest: the wrong polarity on chain 0 gave '$chain_zero' (compared, mismatches, inverted mismatches)"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS"
