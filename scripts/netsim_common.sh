# =============================================================================
# netsim_common.sh
# Pieces shared by the netlist simulations, scan_shift.sh and four_state.sh
# =============================================================================
# Sourced after the caller has set BUILD, its work folder. CPUS (for
# example CPUS=4,5) pins every tool to those cores; MEASURE_WIDTH sets the
# width of the step names in the timing lines.

KIT_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CPUS=${CPUS:-}
MEASURE_WIDTH=${MEASURE_WIDTH:-14}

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
  printf "%-${MEASURE_WIDTH}s %6d s %7d MB\n" "$label" $((SECONDS - start)) \
    $(( $(tail -n 1 "$BUILD/$label.rss" 2>/dev/null || echo 0) / 1024 )) >&3
  return $status
}

# rvt_copy VERILOG COPY: every cell renamed to its RVT twin, the only
# threshold the kit has simulation models for.
rvt_copy() {
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$1" > "$2"
}
