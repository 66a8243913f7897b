# file: rtl/sched/dispatcher.sv
# run: stalephase after a stale drop the other port goes first
s/if (undo) yield_valid <= 1'b1;/if (undo) yield_valid <= 1'b0;/
