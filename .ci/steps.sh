#!/usr/bin/env bash
# ============================================================================
# steps.sh   Runs the integration steps in lanes and counts the results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Lanes and their cores
# ----------------------------------------------------------------------------

# The lanes run side by side, each pinned to cores of its own and with one
# thread a core, so that they never contend. The sign-off command's function
# checks take as many workers as they have cores and set the pace, so they
# get all the cores that the other two lanes can spare. The flow lane stays
# on one core because its early sign-off gains little from more.
FUNCTION_CORES=0-10
FLOW_CORES=11
BENCH_CORES=12-14
CORES_NEEDED=15

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step writes its own log, and its result to the lane's list.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "$log" 2>&1; then
    verdict=PASS
  fi
  printf '%-4s  %s  %d s\n' "$verdict" "$name" $((SECONDS - start)) | tee -a "$results"
}

threads() {
  echo $(( ${1#*-} - ${1%-*} + 1 ))
}

# Function: lock, design, bench, coverage and mutants by the sign-off command
function_lane() {
  local cores=$1
  step signoff_function make signoff_function CPUS=$cores
}

# Flow through global placement with its checks, then the short simulations
flow_lane() {
  local pin="CPUS=$1 THREADS=$(threads $1)"
  step synthesis         make synth $pin
  step flow_checks       make flow_ci $pin
  step placement         make place $pin
  step early_signoff     make early $pin
  step floorplan_check   make floorplan_check $pin
  step floorplan_faults  make floorplan_check_fails $pin
  step equivalence       make equiv_placed $pin
  step scan_shift        make check-scan $pin

  step model             taskset -c $1 python3 model/test_model.py
  step cases             make check-cases check-cases-fails $pin
  step reset_x           make check-reset-x $pin
  step encoder_unit      make check-encoder-unit check-encoder-unit-fails $pin
  step top_32            make check-top-32 $pin
  step queue_stall       make check-queue-stall check-queue-stall-fails $pin
}

# Broken copies of the RTL that the bench's reset and gate timing checks
# must catch, the judge's own failing case, and the unit tests with their
# broken copies. The copies run on one thread
# each, which gets more from a core than two threads do.
bench_lane() {
  local count
  count=$(threads $1)
  step bench_faults         make -j$count check-bench-faults CPUS=$1 FAULT_THREADS=1
  step bench_faults_refused make check-bench-faults-fails CPUS=$1 FAULT_THREADS=$count
  step units                make check-units check-units-fails CPUS=$1 THREADS=$count
}

# A lane reports its own time once its last step has ended.
lane() {
  local name=$1
  local cores=$2
  local start=$SECONDS
  results=build/ci/lane_$name.results
  : > "$results"
  ${name}_lane "$cores"
  echo "lane  $name  cores $cores  $((SECONDS - start)) s" > build/ci/lane_$name.time
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

rm -rf build/ci
mkdir -p build/ci
start=$SECONDS

# Several checks read the cell models, so they are written once before the
# lanes start rather than by two makes at the same moment.
results=build/ci/lane_prepare.results
step cell_models make build/checks/cells.v

# One lane alone on cores that are given, for trials: steps.sh flow 6-8
if [ $# -eq 2 ]; then
  lanes=("$1")
  lane "$1" "$2"
else
  if [ "$(nproc)" -lt "$CORES_NEEDED" ]; then
    echo "FAIL  the lanes need $CORES_NEEDED cores and this machine offers $(nproc)"
    exit 1
  fi
  lanes=(function flow bench)
  lane function $FUNCTION_CORES &
  lane flow $FLOW_CORES &
  lane bench $BENCH_CORES &
  wait
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# A lane that never reported its time counts as failed too, since its later
# steps may not have run.
passed=0
failed=0
failures=()
echo
for name in prepare "${lanes[@]}"; do
  while read -r verdict step_name rest; do
    echo "$verdict  $step_name  $rest"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$step_name")
    fi
  done < build/ci/lane_$name.results
  if [ "$name" = prepare ]; then
    continue
  elif [ -f build/ci/lane_$name.time ]; then
    cat build/ci/lane_$name.time
  else
    echo "FAIL  lane $name did not finish"
    failed=$((failed + 1))
    failures+=("lane_$name")
  fi
done

for name in "${failures[@]}"; do
  if [ -f "build/ci/$name.log" ]; then
    echo
    echo "---- end of build/ci/$name.log"
    tail -n 40 "build/ci/$name.log"
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
