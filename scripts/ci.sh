#!/usr/bin/env bash
# CI checks of limmat_dcs
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/limmat_dcs.toml
GRADE_CONFIG=signoff/limmat_dcs_1ghz.toml
COMPACT_CONFIG=signoff/limmat_dcs_compact.toml
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - started)) s"
  fi
}

# Accept only a clean verdict of a partial run
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -1 "$log" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" || return 1
}

mkdir -p build/ci

# Sign-off's function checks on the sources
step function verdict build/ci/function.log \
  timeout 90m signoff run "$CONFIG" --only "$FUNCTION_CHECKS" --out build/signoff/ci-function -j 8

# The 1 GHz grade's design description and configuration
step design-grades make --no-print-directory check-design-grades
step grade-function verdict build/ci/grade-function.log \
  timeout 20m signoff run "$GRADE_CONFIG" --only lock,design --out build/signoff/ci-grade-function -j 8

# The compact outline's configuration
step compact-function verdict build/ci/compact-function.log \
  timeout 20m signoff run "$COMPACT_CONFIG" --only lock,design --out build/signoff/ci-compact-function -j 8

# Clock-crossing cases of the register and MBIST paths on the RTL
step crossings make --no-print-directory check-crossings

# Flow through global placement with its checks, for both outlines
step flow make flow-ci
step compact-flow make flow-ci OUTLINE=compact

# Equivalence of the placed netlist with the RTL
step equivalence make equivalence

# Scan shift and RAM-sequential patterns on the placed netlist
step test-modes make --no-print-directory check-scan check-ramseq NETLIST=build/flow/limmat_dcs/3_3_place_gp.v \
  SCAN_CHAIN_ORDER=build/flow/limmat_dcs/scan_chains_placed.txt

# Early sign-off on the placed DEF, at both grades
step early verdict build/ci/early.log \
  timeout 40m signoff run "$CONFIG" --early build/flow/limmat_dcs/3_3_place_gp.def --out build/signoff/ci-early -j 8
step grade-early verdict build/ci/grade-early.log \
  timeout 40m signoff run "$GRADE_CONFIG" --early build/flow/limmat_dcs/3_3_place_gp.def --out build/signoff/ci-grade-early -j 8

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
