# file: rtl/sched/dispatcher.sv
# run: stalephase every dropped head was stale and no job
s/assign stale_limit = 32'sd126/assign stale_limit = 32'sd125/
