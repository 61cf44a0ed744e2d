#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh
# Flat timing against the tile's Liberty, and core clock arrival
# =============================================================================

set -u
cd "$(dirname "$0")/.."

PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
TILE_NETLIST=build/flow/fst_tile/6_final.v
TOP_NETLIST=build/flow/monal_fst/6_final.v
TILE_SPEF=build/flow/fst_tile/6_final_CORNER.spef
TOP_SPEF=build/flow/monal_fst/6_final_CORNER.spef
TILE_VIEW=build/flow/fst_tile/fst_tile
SDC=constraints/monal_fst.sdc
OUT=build/flat
CORNERS="ss ff"
CLOCKS=propagated
TOLERANCE=10
MAX_INSERTION=595
MAX_SKEW=100
THREADS=2

usage() {
  cat >&2 <<EOF
usage: $0 [options]
  --tile-netlist FILE   tile netlist ($TILE_NETLIST)
  --top-netlist FILE    top netlist ($TOP_NETLIST)
  --tile-spef FILE      tile SPEF, CORNER replaced by ss, tt or ff ($TILE_SPEF)
  --top-spef FILE       top SPEF, likewise ($TOP_SPEF)
  --tile-view BASE      tile Liberty BASE_CORNER.lib ($TILE_VIEW)
  --sdc FILE            top constraints ($SDC)
  --out DIR             results ($OUT)
  --corners LIST        ss for setup, ff for hold, tt for both ("$CORNERS")
  --tolerance PS        flat against Liberty slack ($TOLERANCE)
  --max-insertion PS    core clock insertion ($MAX_INSERTION)
  --max-skew PS         core clock skew ($MAX_SKEW)
  --threads N           OpenSTA threads ($THREADS)
  --ideal-clocks        time placed databases before the clock tree; the clock check then fails
  --selftest            plant faults and expect each to be caught
EOF
  exit 2
}

selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --tile-netlist)  TILE_NETLIST=${2:?}; shift 2 ;;
    --top-netlist)   TOP_NETLIST=${2:?}; shift 2 ;;
    --tile-spef)     TILE_SPEF=${2:?}; shift 2 ;;
    --top-spef)      TOP_SPEF=${2:?}; shift 2 ;;
    --tile-view)     TILE_VIEW=${2:?}; shift 2 ;;
    --sdc)           SDC=${2:?}; shift 2 ;;
    --out)           OUT=${2:?}; shift 2 ;;
    --corners)       CORNERS=${2:?}; shift 2 ;;
    --tolerance)     TOLERANCE=${2:?}; shift 2 ;;
    --max-insertion) MAX_INSERTION=${2:?}; shift 2 ;;
    --max-skew)      MAX_SKEW=${2:?}; shift 2 ;;
    --threads)       THREADS=${2:?}; shift 2 ;;
    --ideal-clocks)  CLOCKS=ideal; shift ;;
    --selftest)      selftest=1; shift ;;
    *)               usage ;;
  esac
done

COMPARE="python3 scripts/flat_timing/compare.py"

# -----------------------------------------------------------------------------
# One OpenSTA session
# -----------------------------------------------------------------------------
# session VIEW CORNER DIR [TILE_VIEW]
session() {
  local view=$1 corner=$2 dir=$3 tile_view=${4:-$TILE_VIEW}
  local name=${view}_$corner
  local clock_report=0
  [ "$corner" = ss ] && clock_report=1
  rm -f "$dir/$name".*
  echo "session $name"
  env VIEW=$view CORNER=$corner OUT_DIR="$dir" FLOW_DIR=flow PLATFORM_DIR="$PLATFORM_DIR" \
      TILE_NETLIST="$TILE_NETLIST" TILE_SPEF="${TILE_SPEF//CORNER/$corner}" \
      TOP_NETLIST="$TOP_NETLIST" TOP_SPEF="${TOP_SPEF//CORNER/$corner}" \
      TILE_VIEW="$tile_view" SDC_FILE="$SDC" CLOCKS=$CLOCKS CLOCK_REPORT=$clock_report \
      /usr/bin/time -f "%e %M" -o "$dir/$name.time" \
      sta -no_init -no_splash -threads "$THREADS" -exit scripts/flat_timing/session.tcl \
      > "$dir/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$dir/$name.pins.csv" ]; then
    echo "session $name failed (status $status), see $dir/$name.log"
    grep -E '^Error' "$dir/$name.log" | head -5
    return 1
  fi
  awk -v name="$name" '{ printf "session %-9s %6.0f s %6.1f GB\n", name, $1, $2 / 1048576 }' \
    "$dir/$name.time" >> "$dir/sessions.txt"
}

inputs_present() {
  local missing=0 file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "missing input $file"
      missing=1
    fi
  done
  return $missing
}

# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------
# A tile view with two arcs moved by 20 ps must fail the comparison on
# every copy of those pins. Tiny clock limits, and a register that lost its
# clock, must each fail the clock check.
if [ $selftest -eq 1 ]; then
  dir=$OUT/selftest
  mkdir -p "$dir"
  rm -f "$dir"/*
  inputs_present "$TOP_NETLIST" "${TOP_SPEF//CORNER/ss}" "${TILE_VIEW}_ss.lib" || exit 1
  planted_pins="chain_in_job_valid chain_out_result_valid"
  result=0

  session macro ss "$dir" || exit 1
  pin_arguments=""
  for pin in $planted_pins; do
    pin_arguments="$pin_arguments --pin $pin"
  done
  $COMPARE plant --lib "${TILE_VIEW}_ss.lib" --out "$dir/fst_tile_ss.lib" --shift 20 $pin_arguments || exit 1
  mv "$dir/macro_ss.pins.csv" "$dir/clean_ss.pins.csv"
  mv "$dir/macro_ss.clocks.csv" "$dir/clean_ss.clocks.csv"
  session macro ss "$dir" "$dir/fst_tile" || exit 1
  mv "$dir/macro_ss.pins.csv" "$dir/planted_ss.pins.csv"

  $COMPARE pins --dir "$dir" --corner ss:setup --reference clean --model planted \
    --tolerance "$TOLERANCE" --csv "$dir/planted.csv" > "$dir/planted.txt"
  status=$?
  cat "$dir/planted.txt"
  tiles=$(awk -F, 'NR > 1 { print $1 }' "$dir/clean_ss.pins.csv" | sort -u | wc -l)
  for pin in $planted_pins; do
    caught=$(awk -F, -v pin="$pin" '$4 == pin && $9 == "fail" && ($8 < -18 && $8 > -23)' "$dir/planted.csv" | wc -l)
    if [ "$caught" -ne "$tiles" ]; then
      echo "selftest: the 20 ps fault on $pin was caught on $caught of $tiles tiles"
      result=1
    fi
  done
  if [ $status -ne 1 ]; then
    echo "selftest: the planted tile view was not reported as a miss (status $status)"
    result=1
  fi

  $COMPARE clocks --arrivals "$dir/clean_ss.clocks.csv" --max-insertion 1 --max-skew 0 \
    --csv "$dir/limits.csv" > "$dir/limits.txt"
  status=$?
  cat "$dir/limits.txt"
  if [ $status -ne 1 ] || ! grep -q 'insertion .* above' "$dir/limits.txt" || ! grep -q 'skew .* above' "$dir/limits.txt"; then
    echo "selftest: limits of 1 ps insertion and 0 ps skew were not reported as misses"
    result=1
  fi

  awk -F, 'NR == 2 { $5 = ""; $6 = ""; $7 = "" } { print }' OFS=, "$dir/clean_ss.clocks.csv" > "$dir/unclocked_ss.clocks.csv"
  $COMPARE clocks --arrivals "$dir/unclocked_ss.clocks.csv" --max-insertion 1e9 --max-skew 1e9 \
    --csv "$dir/unclocked.csv" > "$dir/unclocked.txt"
  status=$?
  cat "$dir/unclocked.txt"
  if [ $status -ne 1 ] || ! grep -q 'registers without a clock edge' "$dir/unclocked.txt"; then
    echo "selftest: a register without a clock was not reported"
    result=1
  fi

  if [ $result -eq 0 ]; then
    echo "selftest: every planted fault was caught"
  fi
  exit $result
fi

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
mkdir -p "$OUT"
files="$TILE_NETLIST $TOP_NETLIST $SDC"
for corner in $CORNERS; do
  files="$files ${TILE_SPEF//CORNER/$corner} ${TOP_SPEF//CORNER/$corner} ${TILE_VIEW}_$corner.lib"
done
inputs_present $files || { echo "FLAT TIMING FAIL: inputs missing"; exit 1; }

result=0
corner_arguments=""
: > "$OUT/sessions.txt"
for corner in $CORNERS; do
  case "$corner" in
    ss) checks=setup ;;
    ff) checks=hold ;;
    tt) checks=setup,hold ;;
    *)  echo "unknown corner $corner"; exit 2 ;;
  esac
  session flat "$corner" "$OUT" || result=1
  session macro "$corner" "$OUT" || result=1
  corner_arguments="$corner_arguments --corner $corner:$checks"
done

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
summary=$OUT/summary.txt
{ cat "$OUT/sessions.txt"; echo; } > "$summary"
if [ $result -eq 0 ]; then
  $COMPARE pins --dir "$OUT" $corner_arguments --tolerance "$TOLERANCE" --csv "$OUT/tile_pins.csv" >> "$summary"
  [ $? -eq 0 ] || result=1
  echo >> "$summary"
fi

tiles=""
if [ -s "$OUT/flat_ss.pins.csv" ]; then
  for tile in $(awk -F, 'NR > 1 { print $1 }' "$OUT/flat_ss.pins.csv" | sort -u); do
    tiles="$tiles --expect-group $tile"
  done
fi
if [ "$CLOCKS" != propagated ]; then
  echo "CLOCK FAIL: not measured with ideal clocks" >> "$summary"
  result=1
elif [ ! -s "$OUT/flat_ss.clocks.csv" ]; then
  echo "CLOCK FAIL: no flat SS session" >> "$summary"
  result=1
else
  $COMPARE clocks --arrivals "$OUT/flat_ss.clocks.csv" --max-insertion "$MAX_INSERTION" --max-skew "$MAX_SKEW" \
    $tiles --csv "$OUT/clock_arrivals.csv" >> "$summary"
  [ $? -eq 0 ] || result=1
fi

cat "$summary"
if [ $result -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $result
