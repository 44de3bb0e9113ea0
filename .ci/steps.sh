#!/usr/bin/env bash
# ============================================================================
# steps.sh   Runs each integration step and counts the results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 40 "$log"
  fi
}

# Function: lock, design, bench, coverage and mutants by the sign-off command
step signoff_function make signoff_function

# Reference model
step model python3 model/test_model.py
step cases make check-cases check-cases-fails

# Flow through global placement, its checks and equivalence
step synthesis         make synth
step flow_checks       make flow_ci
step placement         make place
step early_signoff     make early
step floorplan_check   make floorplan_check
step floorplan_faults  make floorplan_check_fails
step equivalence       make equiv_placed

# The project's own checks that need no routed layout
step reset_x           make check-reset-x
step scan_shift        make check-scan
step encoder_unit      make check-encoder-unit check-encoder-unit-fails
step top_32            make check-top-32

# Broken copies of the RTL that the bench's reset and gate timing checks
# must catch, and the judge's own failing case
step bench_faults         make -j4 check-bench-faults FAULT_THREADS=2
step bench_faults_refused make check-bench-faults-fails FAULT_THREADS=2

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
