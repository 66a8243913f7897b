# file: rtl/sched/dispatcher.sv
# run: stalephase one token per job on its port and none without one
s/assign token_valid\[port\]    = state == DISPATCH_OFFER \&\& job_ready\[entry_engine\]/assign token_valid[port]    = (state == DISPATCH_OFFER \&\& job_ready[entry_engine] || undo)/
