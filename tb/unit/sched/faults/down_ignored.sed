# file: rtl/sched/dispatcher.sv
# run: linkdown no job for the down port
# run: linkdown dispatch after the loss at most 3k cycles later
# run: linkdown the last frame of the 3 \+ 3 tick at most 18 cycles later
s/else        down <= ~port_up;/else        down <= '0;/
