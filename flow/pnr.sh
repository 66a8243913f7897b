#!/bin/sh
# Usage: flow/pnr.sh JSON LPF SEED OUT_DIR
set -u
json=$1
lpf=$2
seed=$3
out=$4
mkdir -p "$out"
rm -f "$out/report.json" "$out/exit_status"

# With the port queues the chip routes after the static placer in about 40 minutes, while
# HeAP's placement, with a fifth more wire, still had 52,000 arcs to route after 40 minutes.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf "$lpf" \
  --placer static --seed "$seed" \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  --textcfg "$out/aoip.config" \
  -q -l "$out/pnr.log"
status=$?

# The report tells a timing failure from a run that stopped early by this status
echo "$status" > "$out/exit_status"
exit "$status"
