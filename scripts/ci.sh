#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

build=${CI_BUILD:-build/ci}
cores=${CI_CORES:-8}
mkdir -p "$build"
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  if "$@"; then
    echo "ci: $name PASS"
    passed=$((passed + 1))
  else
    echo "ci: $name FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Accept SIGNOFF PASS, OPEN or PARTIAL as the last line, nothing else
signoff_verdict() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|ERROR|OPEN)|^SIGNOFF" "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Function checks need only the sources, so they run beside the flow
echo "ci: starting the function checks in the background"
signoff_verdict "$build/signoff_function.log" run signoff/denim_sci.toml --only lock,design,bench,coverage,mutants --out "$build/signoff-function" &
function_job=$!

step model python3 -m unittest model/test_model.py
step flow make --no-print-directory gplace BUILD="$build/denim_sci" NUM_CORES="$cores"
step flow-checks make --no-print-directory ci-flow-checks BUILD="$build/denim_sci" NUM_CORES="$cores"
step floorplan-bad make --no-print-directory check-floorplan-bad BUILD="$build/denim_sci"
step shift-timing make --no-print-directory check-shift-timing BUILD="$build/denim_sci"
step shift-timing-bad make --no-print-directory check-shift-timing-bad BUILD="$build/denim_sci"
step early signoff_verdict "$build/signoff_early.log" run signoff/denim_sci.toml --early "$build/denim_sci/gplace/gplace.odb" --out "$build/signoff-early"
step turnaround make --no-print-directory check-turnaround BUILD="$build/denim_sci"
step turnaround-bad make --no-print-directory check-turnaround-bad BUILD="$build/denim_sci"
step x-after-reset make --no-print-directory check-x-after-reset BUILD="$build/denim_sci"
step x-after-reset-bad make --no-print-directory check-x-after-reset-bad BUILD="$build/denim_sci"
step clock-gating make --no-print-directory check-clock-gating BUILD="$build/denim_sci"
step clock-gating-bad make --no-print-directory check-clock-gating-bad BUILD="$build/denim_sci"
step slvt make --no-print-directory check-slvt BUILD="$build/denim_sci" SLVT_DESIGN="$build/denim_sci/gplace/gplace.odb"
step slvt-bad make --no-print-directory check-slvt-bad BUILD="$build/denim_sci"
step clock-tree-bad make --no-print-directory check-clock-tree-bad BUILD="$build/denim_sci"
step eco-clean make --no-print-directory check-eco-clean BUILD="$build/denim_sci" NUM_CORES="$cores"
step scan-netlist make --no-print-directory gplace-netlist BUILD="$build/denim_sci"
step scan-chains make --no-print-directory check-scan-chains BUILD="$build/denim_sci" SCAN_NETLIST="$build/denim_sci/gplace/gplace.v"
step scan-chains-bad make --no-print-directory check-scan-chains-bad BUILD="$build/denim_sci" SCAN_NETLIST="$build/denim_sci/gplace/gplace.v"

echo "ci: waiting for the function checks"
step function wait $function_job

[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
