#!/bin/sh
# Usage: flow/ooc.sh JSON FREQ_MHZ SEED OUT_DIR [PLACER] [NET=MHZ ...]
# FREQ_MHZ applies to every clock not named in a NET=MHZ pair.
set -u
json=$1
freq=$2
seed=$3
out=$4
placer=${5:-static}
shift 4
[ $# -gt 0 ] && shift
mkdir -p "$out"
rm -f "$out/report.json" "$out/exit_status" "$out/clocks.py"

# Clocks of their own frequency
prepack=""
if [ $# -gt 0 ]; then
  for pair in "$@"; do
    net=${pair%%=*}
    mhz=${pair#*=}
    case "$pair" in
      *=*) ;;
      *) echo "ooc.sh: clock '$pair' is not NET=MHZ" >&2; exit 2 ;;
    esac
    echo "ctx.addClock(\"$net\", $mhz)" >> "$out/clocks.py"
  done
  prepack="--pre-pack $out/clocks.py"
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --out-of-context --freq "$freq" \
  --placer "$placer" --seed "$seed" $prepack \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  -q -l "$out/pnr.log"
status=$?

# The report tells a timing failure from a run that stopped early by this status
echo "$status" > "$out/exit_status"
exit "$status"
