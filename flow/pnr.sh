#!/bin/sh
# Usage: flow/pnr.sh JSON LPF SEED OUT_DIR
set -u
json=$1
lpf=$2
seed=$3
out=$4
mkdir -p "$out"
rm -f "$out/report.json" "$out/exit_status"

# HeAP's placement takes about 100 minutes to route, against 40 after the static placer, but
# keeps each port's units together: clk_core routed at 56.69 and 57.59 MHz, against 46.58.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf "$lpf" \
  --placer heap --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/aoip.config" \
  -q -l "$out/pnr.log"
status=$?

# The report tells a timing failure from a run that stopped early by this status
echo "$status" > "$out/exit_status"
exit "$status"
