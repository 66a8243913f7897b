# file: rtl/sched/lookahead.sv
# run: doublejump gate_hold high after the jump
s/if (clear)              gate_hold\[port\] <= 1'b1;/if (clear)              gate_hold[port] <= 1'b0;/
