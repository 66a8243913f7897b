# file: rtl/sched/dispatcher.sv
# run: linkdown FLOW_SEQ_STATE of port 0 flows holds initial_seq
s/assign seq_request       = state == DISPATCH_SEQUENCE;/assign seq_request       = state == DISPATCH_SEQUENCE || state == DISPATCH_DROP;/
