# file: rtl/sched/lookahead.sv
# run: doublejump gate_hold high after the jump
s/else if (settled\[port\]) gate_hold\[port\] <= 1'b0;/else if (1'b0) gate_hold[port] <= 1'b0;/
