#!/usr/bin/env bash
# =============================================================================
# boundary_latency.sh  Port budget reference arrivals of the top, per corner
# =============================================================================
set -u
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: scripts/boundary_latency.sh BUILD_DIR [--tile-view PREFIX] [--sdc FILE]
           [--corners "ss tt ff"] [--out DIR] [--threads N]
BUILD_DIR holds 7_eco.odb and 6_final_CORNER.spef of the top.
Exit status 1 when a figure is missing, 2 when an input is.
EOF
  exit 2
}

[ $# -ge 1 ] || usage
build_dir=$1
shift
tile_view=build/flow/fst_tile/fst_tile
sdc=constraints/monal_fst.sdc
corners="ss tt ff"
out=build/boundary_latency
threads=2
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --tile-view) tile_view=$2 ;;
    --sdc)       sdc=$2 ;;
    --corners)   corners=$2 ;;
    --out)       out=$2 ;;
    --threads)   threads=$2 ;;
    *)           usage ;;
  esac
  shift 2
done
mkdir -p "$out"

# -----------------------------------------------------------------------------
# One session per corner
# -----------------------------------------------------------------------------
status=0
for corner in $corners; do
  log=$out/latency_$corner.log
  env LATENCY_BUILD="$build_dir" FLOW_CORNERS=$corner SDC_FILE="$sdc" MACRO_VIEWS="$tile_view" \
    FLOW_DIR=flow PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/boundary_latency.tcl > "$log" 2>&1
  code=$?
  grep '^LATENCY ERROR' "$log"
  if [ $code -ne 0 ]; then
    echo "corner $corner: openroad exit $code (log $log)"
    [ $code -eq 2 ] && status=2 || { [ $status -eq 0 ] && status=1; }
    continue
  fi
  if [ "$(grep -c '^LATENCY [a-z]* *\(core\|cfg\)_clk  *latest' "$log")" -ne 2 ] \
     || ! grep -q "^LATENCY DONE $corner: 2 clocks" "$log"; then
    echo "corner $corner: the log lacks an arrival (log $log)"
    [ $status -eq 0 ] && status=1
  fi
done

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
for corner in $corners; do
  grep -h '^LATENCY [a-z]* *\(core\|cfg\)_clk' "$out/latency_$corner.log" 2>/dev/null
done
if [ $status -ne 0 ]; then
  echo "BOUNDARY LATENCY FAIL"
else
  echo "BOUNDARY LATENCY DONE"
fi
exit $status
