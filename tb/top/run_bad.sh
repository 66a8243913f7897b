#!/bin/bash
# Runs each bad-input case, which must fail with the message its "# expect:" line names.
set -u

jobs=1
while getopts j: option; do
  case $option in
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 3 ]; then
  echo "usage: run_bad.sh [-j jobs] SIMULATOR OUTPUT_DIR CASE.args..." >&2
  exit 2
fi
simulator=$1
output=$2
shift 2
mkdir -p "$output"

# ONE CASE
# A case with several expect lines must fail with a line for each of them, and each input named in +bad=
# must have been applied, so that no line comes from another fault alone.
check_one() {
  local name log pattern status missing input
  name=$(basename "$1" .args)
  log=$output/$name.log
  if ! grep -q '^# expect: ' "$1"; then
    echo "unchecked $name: no expect line" > "$output/$name.result"
    return
  fi
  # shellcheck disable=SC2046
  timeout 1800 "$simulator" +verilator+rand+reset+2 +verilator+seed+1 $(grep -v '^#' "$1") > "$log" 2>&1
  status=$?
  missing=""
  while IFS= read -r pattern; do
    grep -Eq "$pattern" "$log" || missing="$missing${missing:+; }$pattern"
  done < <(sed -n 's/^# expect: //p' "$1")
  for input in $(grep -v '^#' "$1" | grep -o '+bad=[^ ]*' | cut -d= -f2 | tr ',' ' '); do
    grep -q "bad input $input applied" "$log" || missing="$missing${missing:+; }bad input $input applied"
  done
  if [ $status -ne 0 ] && [ $status -ne 124 ] && [ -z "$missing" ]; then
    {
      echo "caught $name:"
      sed -n 's/^# expect: //p' "$1" | while IFS= read -r pattern; do echo "  $(grep -Em1 "$pattern" "$log")"; done
    } > "$output/$name.result"
  else
    echo "missed $name: exit status $status, no line matches ${missing:-the expect lines}" > "$output/$name.result"
  fi
  cat "$output/$name.result"
}

rm -f "$output"/*.result
for case_file in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check_one "$case_file" &
done
wait

caught=$(cat "$output"/*.result 2>/dev/null | grep -c '^caught ')
total=$#
echo "$caught of $total bad inputs caught"
[ "$caught" -eq "$total" ]
