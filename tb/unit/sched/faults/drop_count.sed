# file: rtl/sched/dispatcher.sv
# run: linkdown a dropped entry counts as dispatched
/DISPATCH_DROP: begin/,/end/s/count_write  = 1'b1;/count_write  = 1'b0;/
