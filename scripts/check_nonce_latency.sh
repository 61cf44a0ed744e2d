#!/usr/bin/env bash
# =============================================================================
# check_nonce_latency.sh
# Winning-nonce report latency at the planned tile count
# =============================================================================

set -u
cd "$(dirname "$0")/.."

LIMIT=24
BUILD=build/latency
SOURCES=.
RTL=""

usage() {
  echo "usage: $0 [--limit CYCLES] [--sources DIR] [--rtl DIR] [--out DIR] [--selftest]" >&2
  echo "  --sources DIR   root of tests/ and model/ (.)" >&2
  echo "  --rtl DIR       RTL to compile (rtl, or DIR/rtl with --sources)" >&2
  echo "  --out DIR       work folder ($BUILD)" >&2
  exit 2
}

selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --limit)
      [ $# -ge 2 ] || usage
      LIMIT=$2
      shift 2
      ;;
    --sources|--rtl|--out)
      [ $# -ge 2 ] || usage
      case "$1" in
        --sources) SOURCES=$2 ;;
        --rtl)     RTL=$2 ;;
        --out)     BUILD=$2 ;;
      esac
      shift 2
      ;;
    --selftest)
      selftest=1
      shift
      ;;
    *)
      usage
      ;;
  esac
done
case "$LIMIT" in
  ''|*[!0-9]*) usage ;;
esac

root=""
[ "$SOURCES" = . ] || root=${SOURCES%/}/
RTL=${RTL:-${root}rtl}
BENCH=${root}tests/latency/nonce_latency_tb.sv
CASES=${root}tests/cases/latency_cases.mem
GENERATOR=${root}tests/latency/gen_latency_cases.py
inputs=(--sources "$SOURCES" --rtl "$RTL" --out "$BUILD")

# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

# A limit below every measured latency must fail each case, and the script
# must then pass at the real limit.
if [ $selftest -eq 1 ]; then
  mkdir -p "$BUILD"
  bad_limit=2
  "$0" --limit $bad_limit "${inputs[@]}" > "$BUILD/selftest.log" 2>&1
  bad_status=$?
  cat "$BUILD/selftest.log"
  if [ $bad_status -eq 0 ] || ! grep -q -E '^0 passed, [1-9][0-9]* failed$' "$BUILD/selftest.log"; then
    echo "selftest: a limit of $bad_limit cycles was not reported as a miss"
    exit 1
  fi
  echo "selftest: a limit of $bad_limit cycles fails as expected"
  "$0" --limit $LIMIT "${inputs[@]}"
  exit $?
fi

mkdir -p "$BUILD"

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The committed cases must match what the model gives now
if ! python3 "$GENERATOR" --output "$BUILD/latency_cases.mem"; then
  echo "case generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! cmp -s "$BUILD/latency_cases.mem" "$CASES"; then
  echo "$CASES differs from the output of $GENERATOR"
  echo "0 passed, 1 failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The kit has Verilog models of the RVT clock gates only. The LVT gate has the
# same function, so its model is the RVT one renamed.
KIT_SEQ=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ICG_MODEL=$BUILD/icg_models.v
if [ ! -f "$KIT_SEQ" ]; then
  echo "$KIT_SEQ is missing"
  echo "0 passed, 1 failed"
  exit 1
fi
cp "$KIT_SEQ" "$ICG_MODEL"
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$KIT_SEQ" \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$ICG_MODEL"

PACKAGES=$(ls "$RTL"/*_constants.sv)
MODULES=$(ls "$RTL"/*.sv | grep -v '_constants\.sv$')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module nonce_latency_tb -Mdir "$BUILD/obj" -o nonce_latency_tb \
  $PACKAGES $MODULES "$ICG_MODEL" "$BENCH" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/nonce_latency_tb" ]; then
  tail -40 "$BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

case_count=$(grep -c -E '^[0-9a-fA-F]' "$CASES")
if [ "$case_count" -eq 0 ]; then
  echo "$CASES holds no case"
  echo "0 passed, 1 failed"
  exit 1
fi

# The bench reads its cases from tests/cases under its working folder, so
# it runs in the source root.
bench_binary=$(cd "$BUILD/obj" && pwd)/nonce_latency_tb
passed=0
failed=0
for index in $(seq 0 $((case_count - 1))); do
  log=$BUILD/case.$index.log
  (cd "$SOURCES" && "$bench_binary" "+case=$index") > "$log" 2>&1
  line=$(grep -E '^LATENCY ' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [ -z "$line" ] || [ "$verdict" != "BENCH PASS" ]; then
    printf 'case %d  no measurement  %s\n' "$index" "$(grep -m 1 -E '^ERROR' "$log")"
    failed=$((failed + 1))
    continue
  fi

  set -- $line
  tile=$5
  slot=$7
  nonce=$9
  cycles=${15}
  if [ "$tile" -lt 8 ]; then
    row=A
  else
    row=B
  fi
  if [ "$cycles" -le "$LIMIT" ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf 'tile %2d  row %s  slot %d  nonce 0x%s  %3d cycles  limit %d  %s\n' \
    "$tile" "$row" "$slot" "$nonce" "$cycles" "$LIMIT" "$result"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
