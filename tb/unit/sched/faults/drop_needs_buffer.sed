# file: rtl/sched/dispatcher.sv
# run: linkdown 128 entries dropped while every buffer is held
s/\&\& (down\[port\] || (remaining_loaded/\&\& ((down[port] \&\& buffer_free) || (remaining_loaded/
