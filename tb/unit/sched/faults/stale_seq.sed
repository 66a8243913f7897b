# file: rtl/sched/dispatcher.sv
# run: stalephase FLOW_SEQ_STATE of [0-9]+ dropped flows
# The drop's request leaves its flow one frame in flight, but every dropped flow's next jobs
# were seen numbered on by one (0 gaps in each phase), so the numbering check has its own
# fault in seq_skip.
s/assign seq_request       = state == DISPATCH_SEQUENCE;/assign seq_request       = state == DISPATCH_SEQUENCE || undo;/
