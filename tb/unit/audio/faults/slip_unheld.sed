# file: rtl/audio/tdm_frontend.sv
# expect: time set: no slip_event
s/^  assign slip_confirmed = slip_held & (&slip_wait) & ~realign;/  assign slip_confirmed = slip;/
