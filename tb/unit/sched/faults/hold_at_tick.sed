# file: rtl/sched/lookahead.sv
# run: stalephase gate_hold stays low without a jump
s/if (clear)              gate_hold/if (clear || tick)      gate_hold/
