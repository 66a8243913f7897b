# file: rtl/sched/dispatcher.sv
# run: oldheads with both eligible the earlier latest start goes first
s/: (lead == 0) ? tie_next : lead > 0;/: (lead == 0) ? tie_next : 0 > lead;/
