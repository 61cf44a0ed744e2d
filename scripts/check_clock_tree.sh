#!/usr/bin/env bash
# =============================================================================
# check_clock_tree.sh  Clock insertion, skew and slew check of one block
# =============================================================================
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/check_clock_tree.sh --level LEVEL --db DATABASE --max-insertion PS --max-skew PS
           [--spef CORNER=FILE]... [--max-slew PS] [--sdc FILE] [--macro-views PREFIX]
           [--corners "ss tt ff"] [--clock NAME] [--out DIR]
       scripts/check_clock_tree.sh --selftest [--db DATABASE]
Exit status 1 on a miss, 2 when the check cannot run.
EOF
}

level=""
database=""
sdc=""
spef=""
macro_views=""
corners="ss tt ff"
clock=core_clk
max_insertion=""
max_skew=""
max_slew=""
out=build/treecheck
selftest=0
while [ $# -gt 0 ]; do
  if [ "$1" = --selftest ]; then
    selftest=1
    shift
    continue
  fi
  if [ $# -lt 2 ]; then
    usage
    exit 2
  fi
  case $1 in
    --level)         level=$2; shift ;;
    --db)            database=$2; shift ;;
    --sdc)           sdc=$2; shift ;;
    --spef)          case $2 in *=*) ;; *) usage; exit 2 ;; esac
                     spef="$spef ${2%%=*} ${2#*=}"; shift ;;
    --macro-views)   macro_views=$2; shift ;;
    --corners)       corners=$2; shift ;;
    --clock)         clock=$2; shift ;;
    --max-insertion) max_insertion=$2; shift ;;
    --max-skew)      max_skew=$2; shift ;;
    --max-slew)      max_slew=$2; shift ;;
    --out)           out=$2; shift ;;
    *)               usage; exit 2 ;;
  esac
  shift
done

run_check() {
  env PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" FLOW_CORNERS="$corners" \
    MACRO_VIEWS="$macro_views" TREE_LEVEL="$level" TREE_DB="$database" TREE_SDC="$sdc" \
    TREE_SPEF="$spef" TREE_CLOCK="$clock" TREE_MAX_INSERTION="$max_insertion" TREE_MAX_SKEW="$max_skew" \
    TREE_MAX_SLEW="$max_slew" TREE_OUT="$out" \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl
}

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Each case plants one fault in the tile's newest database and expects its
# miss. Only the slow corner is loaded, to keep the runs short.
if [ $selftest = 1 ]; then
  if [ -z "$database" ]; then
    for stage in 7_eco 6_route 5_cts 4_place; do
      if [ -f build/flow/fst_tile/$stage.odb ]; then
        database=build/flow/fst_tile/$stage.odb
        break
      fi
    done
  fi
  if [ ! -f "$database" ]; then
    echo "SELFTEST ERROR: no tile database to test on"
    exit 2
  fi
  level=fst_tile
  corners=ss
  work=build/treecheck/selftest
  mkdir -p $work
  failures=0

  # check_case NAME STATUS PATTERN: the run ends with STATUS and reports PATTERN
  check_case() {
    local name=$1 status=$2 pattern=$3 log=$work/$1.log
    out=$work/$name
    run_check > "$log" 2>&1
    local got=$?
    if [ $got = "$status" ] && grep -q -- "$pattern" "$log"; then
      echo "selftest $name: exit $got as expected"
    else
      echo "selftest $name: exit $got, expected $status with '$pattern' (log $log)"
      failures=$((failures + 1))
    fi
  }

  # Baseline
  sdc=constraints/fst_tile.sdc
  max_insertion=100000
  max_skew=100000
  check_case baseline 0 "CLOCK TREE CHECK PASS"
  grep -A 3 "registers of each clock" $work/baseline.log

  # Limits below the measured figures
  max_insertion=1
  check_case insertion 1 "MISS core_clk insertion delay"
  max_insertion=100000
  max_skew=0
  check_case skew 1 "MISS core_clk skew"
  max_skew=100000
  max_slew=1
  check_case slew 1 "MISS clock-path slew"
  max_slew=""

  # A clock gate whose enable is held at 1 stops the rising edge in OpenSTA.
  # Its registers must show up as unclocked, not drop out of the skew.
  gate_sdc=$work/enable_held.sdc
  cp constraints/fst_tile.sdc $gate_sdc
  cat >> $gate_sdc <<'EOF'
set held_gate [get_full_name [lindex [get_cells -filter "ref_name =~ ICG*" *] 0]]
set_case_analysis 1 [get_pins $held_gate/ENA]
EOF
  sdc=$gate_sdc
  check_case enable_held 1 "sinks without a ss arrival"
  sdc=constraints/fst_tile.sdc

  # A database that cannot be read
  database=$work/missing.odb
  check_case missing_database 2 "CLOCK TREE CHECK ERROR"

  if [ $failures -gt 0 ]; then
    echo "CLOCK TREE SELFTEST FAIL: $failures cases"
    exit 1
  fi
  echo "CLOCK TREE SELFTEST PASS"
  exit 0
fi

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
if [ -z "$level" ] || [ -z "$database" ]; then
  usage
  exit 2
fi
sdc=${sdc:-constraints/$level.sdc}
if [ $level = monal_fst ] && [ -z "$macro_views" ]; then
  macro_views=build/flow/fst_tile/fst_tile
fi
run_check
