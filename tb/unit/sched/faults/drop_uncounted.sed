# file: rtl/sched/scheduler.sv
# run: linkdown FRAMES_DISCARDED pulses are the egress discards and the dropped entries
s/discard_event\[port\] <= frame_discarded_valid\[port\] || waiting != 4'd0;/discard_event[port] <= frame_discarded_valid[port];/
