# file: rtl/sched/dispatcher.sv
# run: linkdown port 1 dispatches the same packets as without the drops
s/drop         = both ? down\[0\] \&\& down\[1\]/drop         = both ? down[0] || down[1]/
