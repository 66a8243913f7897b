#!/bin/bash
set -u

jobs=1
limit=14400
while getopts j:t: option; do
  case $option in
    j) jobs=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 3 ]; then
  echo "usage: run_case.sh [-j jobs] [-t seconds] SIMULATOR OUTPUT_DIR CASE.args..." >&2
  exit 2
fi
simulator=$1
output=$2
shift 2
if [ ! -x "$simulator" ]; then
  echo "run_case: no simulator at $simulator" >&2
  exit 1
fi
mkdir -p "$output"

# ONE CASE
run_one() {
  local name log start status wall simulated verdict reason speed
  name=$(basename "$1" .args)
  log=$output/$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2046
  timeout "$limit" "$simulator" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
    $(grep -v '^#' "$1") > "$log" 2>&1
  status=$?
  wall=$(( ($(date +%s%N) - start) / 1000000 ))
  simulated=$(sed -n 's/^tb_top: case .*, \([0-9]*\) us simulated.*/\1/p' "$log" | tail -1)

  # A pass needs exit status 0 and the testbench's own verdict
  if [ $status -eq 0 ] && grep -q '^tb_top: PASS' "$log"; then
    verdict=pass
    reason=""
  elif [ $status -eq 124 ]; then
    verdict=fail
    reason="timed out after $limit s"
  else
    verdict=fail
    reason=$(grep -m1 -E 'ERROR|%Error|%Fatal' "$log")
    reason="exit status $status${reason:+, $reason}"
  fi
  if [ -n "$simulated" ] && [ "$wall" -gt 0 ]; then
    speed="$simulated us simulated in $(( wall / 1000 )) s, $(( simulated * 1000 / wall )) us/s"
  else
    speed="$(( wall / 1000 )) s"
  fi
  echo "$verdict $name: $speed${reason:+, $reason}" > "$output/$name.result"
  echo "$name: $verdict, $speed${reason:+, $reason}"
}

# ALL CASES
rm -f "$output"/*.result
for case_file in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$case_file" &
done
wait

passed=0
failed=0
for case_file in "$@"; do
  result=$output/$(basename "$case_file" .args).result
  if [ -f "$result" ] && grep -q '^pass ' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
