#!/bin/sh
# Usage: flow/synth.sh TOP JSON SOURCE...
set -eu
top=$1
json=$2
shift 2
base=${json%.json}
mkdir -p "$(dirname "$json")"
export TMPDIR="${TMPDIR:-/tmp}"

# PRIMITIVE STUBS
python3 flow/ecp5_stubs.py --out "$base.prims.sv" rtl/wrap/ecp5/*.sv

# SYNTHESIS
# Immediate assertions in the RTL become $check cells, which are removed
# here because they have no hardware.
yosys -q -l "$base.log" -p "
  read_slang $base.prims.sv $* --top $top;
  hierarchy -top $top;
  chformal -remove;
  synth_ecp5 -nowidelut -top $top -json $json;
  tee -q -o $base.stat stat"

grep -q "End of script" "$base.log" || { echo "synth.sh: yosys log of $top is incomplete" >&2; exit 1; }

# An undriven or doubly driven wire is an RTL fault, not a warning.
if grep -E "is used but has no driver|multiple conflicting drivers" "$base.log" >&2; then
  echo "synth.sh: driver faults in $top" >&2
  exit 1
fi

# Only ECP5 cells may be left, and tri-state buffers on the pins.
leftover=$(awk '/cells$/ {s=1; next} s && NF==2 && $2 ~ /^\$/ && $2 != "$_TBUF_" {print $2}' "$base.stat")
if [ -n "$leftover" ]; then
  echo "synth.sh: generic cells left in the $top netlist: $leftover" >&2
  exit 1
fi
