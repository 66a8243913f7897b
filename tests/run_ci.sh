#!/usr/bin/env bash
# Runs every CI stage, several at once, and counts the stages that pass.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
rm -rf "$logs"
mkdir -p "$logs"

stages=(lint model-test test-time test-host test-audio test-store test-sched test-queue-bad test-engine test-mac sim-short synth-pack
        flow-check faults test-wrap test-rx test-switch test-gate test-hram)

run_stage() {
  local stage=$1 logs=$2 start=$SECONDS
  if [ "$stage" = synth-pack ]; then
    make --no-print-directory synth pack >"$logs/$stage.log" 2>&1
  elif [ "$stage" = flow-check ]; then
    make --no-print-directory lpf-check test-flow >"$logs/$stage.log" 2>&1
  elif [ "$stage" = sim-short ]; then
    # The top-level cases are the longest stage, so they take more of the machine.
    make --no-print-directory sim-short SIM_JOBS="${SIM_JOBS:-6}" >"$logs/$stage.log" 2>&1
  elif [ "$stage" = faults ]; then
    make -k --no-print-directory test-faults-bad test-faults >"$logs/$stage.log" 2>&1
  else
    make --no-print-directory "$stage" >"$logs/$stage.log" 2>&1
  fi
  local status=$?
  echo "$status $((SECONDS - start))" >"$logs/$stage.status"
}
export -f run_stage

# Synthesis, the top-level cases and the planted faults are the long stages, so they start first.
printf '%s\n' synth-pack faults sim-short "${stages[@]}" | awk '!seen[$0]++' |
  xargs -P "${CI_JOBS:-6}" -I{} bash -c 'run_stage "$@"' _ {} "$logs"

passed=0
failed=0
for stage in "${stages[@]}"; do
  if [ ! -f "$logs/$stage.status" ]; then
    echo "FAIL $stage (no status)"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds <"$logs/$stage.status"
  if [ "$status" -eq 0 ]; then
    echo "pass $stage (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $stage (${seconds} s), last lines of $logs/$stage.log:"
    tail -n 25 "$logs/$stage.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

# Each planted fault is shown with the check that caught it, or with why it was not.
if [ -f "$logs/faults.log" ]; then
  echo "planted faults:"
  grep -E '^(test-faults-bad: |caught |NOT CAUGHT |ERROR |equivalent |removed |faults: |plant: )' "$logs/faults.log" | sed 's/^/    /'
fi

echo "stages: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
