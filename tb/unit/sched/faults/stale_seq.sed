# file: rtl/sched/dispatcher.sv
# run: stalephase FLOW_SEQ_STATE of [0-9]+ dropped flows
# run: stalephase each flow's jobs number on by one across the drops
s/assign seq_request       = state == DISPATCH_SEQUENCE;/assign seq_request       = state == DISPATCH_SEQUENCE || undo;/
