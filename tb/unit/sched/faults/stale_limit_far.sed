# file: rtl/sched/dispatcher.sv
# run: oldheads heads due at T are dispatched, not dropped
s/assign stale_limit = 32'sd126/assign stale_limit = 32'sd122/
