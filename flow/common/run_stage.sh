#!/bin/sh
# =============================================================================
# run_stage.sh  Run one flow stage with its log and run time
# =============================================================================
# Usage: run_stage.sh BLOCK_DIR STAGE COMMAND...

block_dir=$1
stage=$2
shift 2

mkdir -p "$block_dir/logs" "$block_dir/reports"
log="$block_dir/logs/$stage.log"
start=$(date +%s)
echo "[$stage] $*"
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

echo "$stage,$elapsed,$status,$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$block_dir/stage_times.csv"
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "[$stage] FAILED after ${elapsed} s, log $log"
  exit $status
fi
echo "[$stage] done in ${elapsed} s"
