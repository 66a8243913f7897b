# file: rtl/audio/tdm_frontend.sv
# expect: late time set: one slip_event for a request after the hold
s/^  logic \[2:0\]        slip_wait;/  logic [4:0]        slip_wait;/
