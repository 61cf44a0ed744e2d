#!/usr/bin/env bash
# =============================================================================
# idle_power.sh
# Idle against sustained grinding power of the macro
# =============================================================================

set -u
cd "$(dirname "$0")/.."

TILE_NETLIST=build/flow/fst_tile/6_final.v
TOP_NETLIST=build/flow/monal_fst/6_final.v
TILE_SPEF=default
TOP_SPEF=default
SOURCES=.
RTL=""
SDC=constraints/monal_fst.sdc
CORNER=TT
CLOCK_TRANSITION=""
LIMIT_PCT=15
OUT=build/power/run
JOBS=2
SELFTEST=0

usage() {
  cat <<EOF
usage: scripts/idle_power.sh [options]
  --tile-netlist FILE   tile netlist            ($TILE_NETLIST)
  --top-netlist FILE    top netlist             ($TOP_NETLIST)
  --tile-spef FILE      tile parasitics         (build/flow/fst_tile/6_final_CORNER.spef)
  --top-spef FILE       top parasitics          (build/flow/monal_fst/6_final_CORNER.spef)
  --no-spef             pin loads only, no wire parasitics
  --sources DIR         root of tb/power and designs/fst_tile.json ($SOURCES)
  --rtl DIR             tile RTL and clock gate (rtl, or DIR/rtl with --sources)
  --sdc FILE            top constraints         ($SDC)
  --ideal-clocks PS     ideal clocks with this transition, for a netlist without clock trees
  --corner NAME         Liberty corner, TT, SS or FF ($CORNER)
  --limit PCT           idle limit, percent of grinding ($LIMIT_PCT)
  --out DIR             work and report folder  ($OUT)
  --jobs N              parallel simulations and tool threads ($JOBS)
  --selftest            plant faults that the check must catch
Set CPUS (for example CPUS=4,5) to pin every tool to those cores.
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --tile-netlist) TILE_NETLIST=$2; shift 2 ;;
    --top-netlist)  TOP_NETLIST=$2; shift 2 ;;
    --tile-spef)    TILE_SPEF=$2; shift 2 ;;
    --top-spef)     TOP_SPEF=$2; shift 2 ;;
    --no-spef)      TILE_SPEF=""; TOP_SPEF=""; shift ;;
    --sources)      SOURCES=$2; shift 2 ;;
    --rtl)          RTL=$2; shift 2 ;;
    --sdc)          SDC=$2; shift 2 ;;
    --ideal-clocks) CLOCK_TRANSITION=$2; shift 2 ;;
    --corner)       CORNER=$2; shift 2 ;;
    --limit)        LIMIT_PCT=$2; shift 2 ;;
    --out)          OUT=$2; shift 2 ;;
    --jobs)         JOBS=$2; shift 2 ;;
    --selftest)     SELFTEST=1; shift ;;
    -h|--help)      usage; exit 0 ;;
    *)              usage; echo "IDLE POWER FAIL: unknown option $1"; exit 2 ;;
  esac
done

root=""
[ "$SOURCES" = . ] || root=${SOURCES%/}/
RTL=${RTL:-${root}rtl}
BENCH=${root}tb/power
TILE_DESIGN=${root}designs/fst_tile.json

corner_name=$(echo "$CORNER" | tr 'A-Z' 'a-z')
if [ "$TILE_SPEF" = default ]; then
  TILE_SPEF=build/flow/fst_tile/6_final_$corner_name.spef
fi
if [ "$TOP_SPEF" = default ]; then
  TOP_SPEF=build/flow/monal_fst/6_final_$corner_name.spef
fi

start_time=$(date +%s)
PIN=""
if [ -n "${CPUS:-}" ]; then
  PIN="taskset -c $CPUS"
fi

step() {
  printf 'idle_power: %5d s  %s\n' $(( $(date +%s) - start_time )) "$*"
}

fail() {
  echo "idle_power: $*"
  echo "IDLE POWER FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for file in "$TILE_NETLIST" "$TOP_NETLIST" $TILE_SPEF $TOP_SPEF "$SDC" "$TILE_DESIGN" "$RTL/fst_clock_gate.sv" \
            "$BENCH/monal_fst_power_tb.sv" "$BENCH/fst_tile_replay_tb.sv" "$BENCH/fst_tile_recorder.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
if { [ -z "$TILE_SPEF" ] && [ -n "$TOP_SPEF" ]; } || { [ -n "$TILE_SPEF" ] && [ -z "$TOP_SPEF" ]; }; then
  fail "give parasitics of both levels or of neither"
fi
case $CORNER in
  TT|SS|FF) ;;
  *) fail "corner $CORNER is not one of TT, SS, FF" ;;
esac
for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

mkdir -p "$OUT"
rm -rf "$OUT"/normal "$OUT"/fault "$OUT"/power

LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
LIBERTY=""
for vt in LVT RVT SLVT; do
  LIBERTY="$LIBERTY $LIB_DIR/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
  LIBERTY="$LIBERTY $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  LIBERTY="$LIBERTY $LIB_DIR/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
  LIBERTY="$LIBERTY $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
  LIBERTY="$LIBERTY $LIB_DIR/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done

echo "idle_power: method"
echo "  activity   zero-delay simulation of the top's own workload on the final netlists:"
echo "             the top's netlist with register-transfer tiles records every tile's ports each"
echo "             cycle, and each tile's netlist replays its own record (outputs compared)"
echo "  grinding   760 cycles (one batch of every tile) in a sustained grind at difficulty 31"
echo "  idle       760 cycles after the grind, no command, root clock gates closed by the design"
echo "  design     flat: the top's netlist with the tile's netlist in every instance"
echo "  corner     $CORNER Liberty (signoff's power check uses the typical corner unless [power] names"
echo "             another, and neither signoff configuration does)"
if [ -n "$TOP_SPEF" ]; then
  echo "  parasitics $TOP_SPEF, and $TILE_SPEF in every tile"
else
  echo "  parasitics none, pin loads only"
fi
if [ -n "$CLOCK_TRANSITION" ]; then
  echo "  clocks     ideal, $CLOCK_TRANSITION ps transition"
else
  echo "  clocks     propagated through the clock trees"
fi
echo "  limit      idle at most $LIMIT_PCT% of grinding"
echo "  netlists   $TOP_NETLIST, and $TILE_NETLIST in every tile"
echo "  sources    tile RTL from $RTL, benches from $BENCH, constraints $SDC"

# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------

# The top's run drives its tiles from the tile RTL, whose clock gate wrapper
# instantiates the kit's ICGx1, which the routed netlists no longer hold.
python3 scripts/idle_power/cell_models.py --netlist "$TILE_NETLIST" "$TOP_NETLIST" "$RTL/fst_clock_gate.sv" \
  --liberty $LIBERTY --out "$OUT/cells.v" || fail "no cell models"

# The C++ is compiled with light optimization: the runs are short and the
# traced tile is large
VERILATOR=($PIN verilator --binary --timing -j "$JOBS" --trace-saif --trace-underscore
           -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")

# Tile sources as the design file lists them, read from $RTL. The project's
# design file names them under rtl/, and a patched copy's (see eco/) under
# the copy's own rtl folder, which is then $RTL.
TILE_RTL=$(python3 - "$TILE_DESIGN" "$RTL" <<'EOF'
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
rtl = os.path.normpath(sys.argv[2])
paths = [os.path.join(sys.argv[2], name[len("rtl/"):]) if name.startswith("rtl/") else name
         for name in files
         if name.startswith("rtl/") or os.path.normpath(os.path.dirname(name)) == rtl]
if len(paths) != len(files) or not all(os.path.isfile(path) for path in paths):
    sys.exit(f"{sys.argv[1]} names files outside rtl/ or missing from {sys.argv[2]}")
print(" ".join(paths))
EOF
) || fail "no tile sources"

# Register-transfer tiles are not traced: the tile netlists give their activity
mkdir -p "$OUT/top"
printf '`verilator_config\ntracing_off -file "%s/*"\n' "$RTL" > "$OUT/top/rtl_tracing.vlt"
step "building the top simulation"
"${VERILATOR[@]}" --top-module monal_fst_power_tb -Mdir "$OUT/top/obj" -o top_tb \
  "$OUT/top/rtl_tracing.vlt" "$OUT/cells.v" "$TOP_NETLIST" $TILE_RTL \
  "$BENCH/fst_tile_recorder.sv" "$BENCH/monal_fst_power_tb.sv" > "$OUT/top/build.log" 2>&1
[ -x "$OUT/top/obj/top_tb" ] || fail "the top simulation did not build ($OUT/top/build.log)"

step "building the tile replay"
mkdir -p "$OUT/tile"
"${VERILATOR[@]}" --top-module fst_tile_replay_tb -Mdir "$OUT/tile/obj" -o tile_tb \
  "$OUT/cells.v" "$TILE_NETLIST" "$BENCH/fst_tile_replay_tb.sv" > "$OUT/tile/build.log" 2>&1
[ -x "$OUT/tile/obj/tile_tb" ] || fail "the tile replay did not build ($OUT/tile/build.log)"

# -----------------------------------------------------------------------------
# Activity of one workload
# -----------------------------------------------------------------------------

# simulate CASE WINDOWS PLUSARGS: window activity files under $OUT/CASE
simulate() {
  local case=$1 windows=$2 plusargs=$3
  local dir=$OUT/$case
  mkdir -p "$dir/stimulus" "$dir/edges"

  # Record run
  $PIN "$OUT/top/obj/top_tb" +record="$dir/stimulus" $plusargs > "$dir/record.log" 2>&1
  grep -q -x 'BENCH PASS' "$dir/record.log" || fail "$case workload failed ($dir/record.log)"
  local tiles
  tiles=$(ls "$dir/stimulus" | grep -c '^tile[0-9]*\.hex$')
  [ "$tiles" -gt 0 ] || fail "$case workload recorded no tile"

  local edges=""
  for window in $windows; do
    edges="$edges ${window}_start ${window}_end"
  done

  # Top runs and tile replays, each stopping at one window edge
  : > "$dir/jobs.txt"
  for edge in $edges; do
    local cycle
    cycle=$(awk -v e="$edge" '$1 == "WINDOW" && $2 == e {print $6}' "$dir/record.log")
    [ -n "$cycle" ] || fail "$case workload printed no edge $edge"
    echo "$OUT/top/obj/top_tb +stop=$edge +activity=$dir/edges/top.$edge.saif $plusargs" \
         "> $dir/edges/top.$edge.log 2>&1" >> "$dir/jobs.txt"
    for ((tile = 0; tile < tiles; tile++)); do
      echo "$OUT/tile/obj/tile_tb +stimulus=$dir/stimulus/tile$tile.hex +stop_cycle=$cycle" \
           "+activity=$dir/edges/tile$tile.$edge.saif > $dir/edges/tile$tile.$edge.log 2>&1" >> "$dir/jobs.txt"
    done
  done
  tr '\n' '\0' < "$dir/jobs.txt" | $PIN xargs -0 -P "$JOBS" -I{} sh -c '{}'
  for log in "$dir"/edges/*.log; do
    grep -q -x 'BENCH PASS' "$log" || fail "simulation failed ($log)"
  done

  # Window activity, the tiles placed under the top's instances
  : > "$dir/windows.txt"
  for window in $windows; do
    for name in top $(seq -f 'tile%g' 0 $((tiles - 1))); do
      echo "python3 scripts/idle_power/saif_window.py $dir/edges/$name.${window}_start.saif" \
           "$dir/edges/$name.${window}_end.saif $dir/edges/$name.$window.saif" \
           "> $dir/edges/$name.$window.window.log 2>&1" >> "$dir/windows.txt"
    done
  done
  tr '\n' '\0' < "$dir/windows.txt" | $PIN xargs -0 -P "$JOBS" -I{} sh -c '{}'
  for window in $windows; do
    local parts=""
    for name in $(seq -f 'tile%g' 0 $((tiles - 1))); do
      parts="$parts gen_tile[${name#tile}].u_tile=$dir/edges/$name.$window.saif"
    done
    for log in "$dir"/edges/*."$window".window.log; do
      grep -q '^saif_window: [0-9]* entries' "$log" || fail "no $window window ($log)"
    done
    python3 scripts/idle_power/saif_merge.py --top "$dir/edges/top.$window.saif" --tile $parts \
      --out "$dir/$window.saif" > /dev/null || fail "no merged $window activity"
  done
  rm -f "$dir"/edges/*.saif
  step "$case workload simulated, $tiles tiles, windows: $windows"
}

simulate normal "grind idle" ""

# Planted fault in a replay: one job data bit flipped at the first job that
# tile 0 receives must break the compare with the register-transfer tile
if [ "$SELFTEST" = 1 ]; then
  python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
for index, line in enumerate(lines):
    value = int(line, 16)
    if index > 0 and value >> 149 & 1:
        lines[index] = format(value ^ 1 << 114, "039x")
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$OUT/normal/stimulus/tile0.hex" "$OUT/normal/tile0.flipped.hex"
  $PIN "$OUT/tile/obj/tile_tb" +stimulus="$OUT/normal/tile0.flipped.hex" > "$OUT/normal/flipped.log" 2>&1
  if grep -q -x 'BENCH FAIL' "$OUT/normal/flipped.log"; then
    echo "idle_power: selftest, tile 0 replayed with a flipped job bit: caught"
  else
    echo "idle_power: selftest, tile 0 replayed with a flipped job bit: MISSED"
    echo "IDLE POWER SELFTEST FAIL"
    exit 1
  fi
fi
WINDOWS="grind $OUT/normal/grind.saif idle $OUT/normal/idle.saif"
if [ "$SELFTEST" = 1 ]; then
  # Planted fault: test_mode high through the idle window opens every root
  # clock gate, so the tiles idle with their clocks running
  simulate fault "idle" "+idle_clocks"
  WINDOWS="$WINDOWS idle_clocks_on $OUT/fault/idle.saif"
fi

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

mkdir -p "$OUT/power"
step "power analysis"
env TILE_NETLIST="$TILE_NETLIST" TOP_NETLIST="$TOP_NETLIST" TILE_SPEF="$TILE_SPEF" TOP_SPEF="$TOP_SPEF" \
    SDC_FILE="$SDC" POWER_CORNER="$CORNER" POWER_OUT="$OUT/power" \
    CLOCK_TRANSITION="$CLOCK_TRANSITION" \
    POWER_WINDOWS="$WINDOWS" SAIF_SCOPE=monal_fst_power_tb/dut \
  $PIN sta -no_init -no_splash -exit -threads "$JOBS" scripts/idle_power/power.tcl \
  > "$OUT/power/sta.log" 2>&1
for window in $(echo "$WINDOWS" | awk '{for (i = 1; i <= NF; i += 2) print $i}'); do
  [ -s "$OUT/power/$window.power.json" ] || fail "no power for the $window window ($OUT/power/sta.log)"
done

report_options="--power $OUT/power --limit $LIMIT_PCT --log $OUT/normal/record.log"
if [ -n "$TOP_SPEF" ]; then
  report_options="$report_options --parasitics $OUT/power/parasitics.rpt"
fi
if [ "$SELFTEST" = 1 ]; then
  report_options="$report_options --selftest"
fi
python3 scripts/idle_power/report.py $report_options | tee "$OUT/report.txt"
status=${PIPESTATUS[0]}
step "done"
exit "$status"
