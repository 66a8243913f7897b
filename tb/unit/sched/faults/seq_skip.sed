# file: rtl/sched/sequence_state.sv
# run: stalephase each flow's jobs number on by one across the drops
s/        if (in_flight_less == 5'd0) write_word\[31:16\] = sent;/        if (in_flight_less == 5'd0) write_word[31:16] = sent + 16'd1;/
