#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh  Four-state reset simulation of the RTL
# ============================================================================
# Usage: tools/check_four_state.sh [RTL_DIR] [WORK_DIR]
#
# RTL_DIR stands in for rtl/, so that a scratch copy can be run. The cases
# come from FOUR_STATE_CASES, in FOUR_STATE_CASE_DIR, and the bench and
# memory models from FOUR_STATE_TB_DIR. A patched copy must name its own
# bench folder, because the bench's reset table holds the release's ID.

set -uo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$ROOT"

RTL_DIR="${1:-rtl}"
WORK="$(realpath -m "${2:-build/vercheck/four_state}")"
CASES="${FOUR_STATE_CASES:-reset workload ring}"
CASE_DIR="${FOUR_STATE_CASE_DIR:-tests/cases}"
TB_DIR="${FOUR_STATE_TB_DIR:-tb}"
SEED="${FOUR_STATE_SEED:-1}"
SIM_TIMEOUT="${FOUR_STATE_TIMEOUT:-900}"
DESIGN_JSON=designs/pelmo_cpe.json
BENCH="$TB_DIR/four_state_tb.sv"
CELL_MODEL="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS=("$TB_DIR/models/fakeram7_256x32.sv" "$TB_DIR/models/fakeregfile_64x64.sv")

fail() {
  echo "FOUR STATE FAILED: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v poppy   >/dev/null || fail "poppy is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
for file in "$DESIGN_JSON" "$BENCH" "$CELL_MODEL" "${MACRO_MODELS[@]}"; do
  [[ -s "$file" ]] || fail "missing or empty file $file"
done
BENCH="$(realpath "$BENCH")"
mapfile -t MACRO_MODELS < <(realpath "${MACRO_MODELS[@]}")

# RTL in the order of the design description, from RTL_DIR
mapfile -t RTL_FILES < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")))
' "$DESIGN_JSON" "$RTL_DIR") || fail "cannot read $DESIGN_JSON"
(( ${#RTL_FILES[@]} > 0 )) || fail "no RTL files in $DESIGN_JSON"
for file in "${RTL_FILES[@]}"; do
  [[ -s "$file" ]] || fail "missing or empty file $file"
done
mapfile -t RTL_FILES < <(realpath "${RTL_FILES[@]}")

rm -rf "$WORK"
mkdir -p "$WORK"
echo "rtl      $RTL_DIR (${#RTL_FILES[@]} files)"
echo "bench    $BENCH"
echo "work     $WORK"

# The clock gate cell comes from the kit's model file, read as a library
{
  printf '%s\n' "${RTL_FILES[@]}"
  printf '%s\n' "${MACRO_MODELS[@]}"
  printf -- '-v %s\n' "$CELL_MODEL"
  printf '%s\n' "$BENCH"
} > "$WORK/files.f"

# ----------------------------------------------------------------------------
# Simulation of each case
# ----------------------------------------------------------------------------
passed=0
total=0
for case_name in $CASES; do
  total=$((total + 1))
  log="$WORK/$case_name.log"
  start=$(date +%s)
  timeout "$SIM_TIMEOUT" poppy sim -f "$WORK/files.f" --top four_state_tb --seed "$SEED" \
    -nospecify --timescale 1ns/1ps "+case=$CASE_DIR/$case_name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  echo "---- $case_name: exit $status after $seconds s, log $log"
  grep -E "^(FOUR STATE|OUTPUT|READ) " "$log"
  if (( status == 0 )) && grep -qx "FOUR STATE BENCH PASSED" "$log"; then
    passed=$((passed + 1))
  else
    grep -vE "^(FOUR STATE|OUTPUT|READ) " "$log" | tail -n 16
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
(( total > 0 )) || fail "no case given"
(( passed == total )) || fail "$passed of $total cases passed"
echo "FOUR STATE PASSED: $total cases"
