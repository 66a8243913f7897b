# file: rtl/sched/lookahead.sv
# run: doublejump look-ahead equals the reference
s/assign retiring\[port\] = retire_valid\[port\] \&\& retire_current\[port\];/assign retiring[port] = retire_valid[port];/
