// PTP wallclock, 48-bit media clock NCO, media count, 48 kHz reference and PPS.
module timebase
  import aoip_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // HOST SETTINGS
  input  logic [23:0] time_trim,             // signed ppb
  input  logic [47:0] time_set_seconds,
  input  logic [29:0] time_set_nanoseconds,
  input  logic        time_set,

  // MEDIA CLOCK
  output logic        tick,
  output logic        tick_jump,
  output logic [63:0] media_count,
  output logic [15:0] tick_in_second,
  output logic        ref_48k,

  // WALLCLOCK
  output logic [47:0] wc_seconds,
  output logic [29:0] wc_nanoseconds,
  output logic        second_pulse,
  output logic        pps
);

  localparam logic [29:0] NS_PER_SECOND = 30'd1_000_000_000;
  localparam logic [29:0] PPS_WIDTH     = 30'd10_000_000;
  localparam logic [15:0] TICKS_LAST    = 16'd47_999;
  localparam logic [63:0] TICKS_SECOND  = 64'd48_000;
  localparam int          TRIM_STEPS    = 24;

  // TRIM MULTIPLIERS
  // Both products trim * K are formed by one shift-add pass over the trim
  // bits, the last step subtracting because bit 23 carries negative weight.
  // A trim written during a pass restarts it.
  logic [23:0]        trim_applied;
  logic               multiply_busy;
  logic [4:0]         multiply_step;
  logic [23:0]        multiplier;
  logic signed [42:0] wc_partial, nco_partial;
  logic [39:0]        wc_increment, nco_increment;

  logic signed [42:0] wc_sum, nco_sum;

  always_comb begin
    wc_sum  = wc_partial;
    nco_sum = nco_partial;
    if (multiplier[0]) begin
      if (multiply_step == 5'(TRIM_STEPS - 1)) begin
        wc_sum  = wc_partial  - 43'(WC_TRIM_K);
        nco_sum = nco_partial - 43'(NCO_TRIM_K);
      end else begin
        wc_sum  = wc_partial  + 43'(WC_TRIM_K);
        nco_sum = nco_partial + 43'(NCO_TRIM_K);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_applied  <= '0;
      multiply_busy <= 1'b0;
      multiply_step <= '0;
      wc_increment  <= 40'(WC_NOMINAL);
      nco_increment <= 40'(NCO_NOMINAL);
    end else if (time_trim != trim_applied) begin
      trim_applied  <= time_trim;
      multiply_busy <= 1'b1;
      multiply_step <= '0;
    end else if (multiply_busy) begin
      multiply_step <= multiply_step + 5'd1;
      if (multiply_step == 5'(TRIM_STEPS)) begin
        // partial[42:8] is the product shifted right by 32, rounded down
        multiply_busy <= 1'b0;
        wc_increment  <= 40'(WC_NOMINAL)  + 40'(signed'(wc_partial[42:8]));
        nco_increment <= 40'(NCO_NOMINAL) + 40'(signed'(nco_partial[42:8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (time_trim != trim_applied) begin
      multiplier  <= time_trim;
      wc_partial  <= '0;
      nco_partial <= '0;
    end else if (multiply_busy && multiply_step != 5'(TRIM_STEPS)) begin
      multiplier  <= multiplier >> 1;
      wc_partial  <= wc_sum >>> 1;
      nco_partial <= nco_sum >>> 1;
    end
  end

  // INCREMENTS IN USE
  // The staged increments move into use together, one cycle after the
  // multiplier finishes, so the fraction, nanosecond and NCO steps switch in
  // the same cycle.
  logic               trim_switch;
  logic [31:0]        fraction_step;
  logic [7:0]         ns_step;                   // whole nanoseconds of the increment
  logic [29:0]        ns_step_plus;              // ns_step + 1
  logic signed [30:0] ns_wrap_step;              // ns_step - 1e9
  logic signed [30:0] ns_wrap_step_plus;         // ns_step + 1 - 1e9
  logic [39:0]        nco_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trim_switch <= 1'b0;
    else        trim_switch <= multiply_busy && multiply_step == 5'(TRIM_STEPS) && time_trim == trim_applied;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_step     <= 32'(WC_NOMINAL);
      ns_step           <= 8'(WC_NOMINAL >> 32);
      ns_step_plus      <= 30'((WC_NOMINAL >> 32) + 1);
      ns_wrap_step      <= 31'((WC_NOMINAL >> 32) - 1_000_000_000);
      ns_wrap_step_plus <= 31'((WC_NOMINAL >> 32) + 1 - 1_000_000_000);
      nco_step          <= 40'(NCO_NOMINAL);
    end else if (trim_switch) begin
      fraction_step     <= wc_increment[31:0];
      ns_step           <= wc_increment[39:32];
      ns_step_plus      <= 30'(wc_increment[39:32]) + 30'd1;
      ns_wrap_step      <= signed'({23'd0, wc_increment[39:32]}) - signed'({1'b0, NS_PER_SECOND});
      ns_wrap_step_plus <= signed'({23'd0, wc_increment[39:32]}) + 31'sd1 - signed'({1'b0, NS_PER_SECOND});
      nco_step          <= nco_increment;
    end
  end

  // WALLCLOCK STEP
  // The nanosecond sum, its wrap and both carry cases are formed side by
  // side from registered addends, so no carry runs from the fraction through
  // the nanoseconds into the wrap compare.
  logic [31:0]        wc_fraction;

  logic               fraction_carry;
  logic [31:0]        fraction_sum;
  logic [29:0]        ns_plain, ns_plain_plus;
  logic signed [30:0] ns_wrapped, ns_wrapped_plus;
  logic               second_crossing;
  logic [29:0]        ns_next;

  assign {fraction_carry, fraction_sum} = {1'b0, wc_fraction} + {1'b0, fraction_step};
  assign ns_plain        = wc_nanoseconds + 30'(ns_step);
  assign ns_plain_plus   = wc_nanoseconds + ns_step_plus;
  assign ns_wrapped      = signed'({1'b0, wc_nanoseconds}) + ns_wrap_step;
  assign ns_wrapped_plus = signed'({1'b0, wc_nanoseconds}) + ns_wrap_step_plus;

  always_comb begin
    if (fraction_carry) begin
      second_crossing = !ns_wrapped_plus[30];
      ns_next         = second_crossing ? ns_wrapped_plus[29:0] : ns_plain_plus;
    end else begin
      second_crossing = !ns_wrapped[30];
      ns_next         = second_crossing ? ns_wrapped[29:0] : ns_plain;
    end
  end

  // TIME SET PIPELINE
  // (S + 1) * 48000 and S * 48000 are formed from the time-set level in two
  // register stages, so the level must hold from two cycles before the
  // time_set pulse. host_regs gives at least that, and both unit testbenches
  // assert it.
  logic [56:0] seconds_times_384, seconds_times_9;
  logic [63:0] set_next_target, set_next_target_less, set_base;

  always_ff @(posedge clk) begin
    seconds_times_384    <= {1'b0, time_set_seconds, 8'd0} + {2'b0, time_set_seconds, 7'd0};
    seconds_times_9      <= {9'd0, time_set_seconds} + {6'd0, time_set_seconds, 3'd0};
    set_base             <= {seconds_times_384 - seconds_times_9, 7'd0};
    set_next_target      <= {seconds_times_384 - seconds_times_9 + 57'd375, 7'd0};
    set_next_target_less <= {seconds_times_384 - seconds_times_9 + 57'd374, 7'h7F};
  end

  // TIME SET DIVIDER
  // The divider starts from 3 N + 60 DIVIDE_CYCLES, the nominal position of
  // the cycle after its last step, so its quotient and remainder can step
  // on from there by 60 a cycle. 3 N + 1020 is below 2^32 and its top half
  // below 62500, so sixteen steps give the quotient.
  localparam int          DIVIDE_CYCLES   = 17;
  localparam logic [15:0] SAMPLE_UNITS    = 16'd62_500;   // thirds of a nanosecond per sample
  localparam logic [15:0] CYCLE_UNITS     = 16'd60;
  localparam logic [15:0] CROSSING_REMAIN = SAMPLE_UNITS - CYCLE_UNITS;

  logic [63:0] load_base;
  logic [15:0] dividend_low;
  logic [15:0] remainder;                       // below 62500
  logic [15:0] quotient;
  logic [4:0]  divide_steps;
  logic        boundary_next;                   // the next cycle crosses a sample boundary
  logic [63:0] load_media_count;
  logic [15:0] load_tick_in_second;
  logic [5:0]  load_countdown;
  logic        load_pending;

  logic [31:0] dividend;
  logic [16:0] remainder_shifted;
  logic [16:0] remainder_less;
  logic [15:0] quotient_next;

  assign dividend          = {time_set_nanoseconds, 1'b0} + {2'b0, time_set_nanoseconds}
                           + 32'(DIVIDE_CYCLES) * 32'(CYCLE_UNITS);
  assign remainder_shifted = {remainder, dividend_low[15]};
  assign remainder_less    = remainder_shifted - {1'b0, SAMPLE_UNITS};
  assign quotient_next     = quotient + 16'd1;

  always_ff @(posedge clk) begin
    if (time_set) begin
      load_base    <= set_base;
      dividend_low <= dividend[15:0];
      remainder    <= dividend[31:16];
      quotient     <= '0;
    end else if (divide_steps != 0) begin
      dividend_low <= dividend_low << 1;
      quotient     <= {quotient[14:0], !remainder_less[16]};
      remainder    <= remainder_less[16] ? remainder_shifted[15:0] : remainder_less[15:0];
    end else if (load_pending) begin
      // running nominal position, one cycle ahead of the load decision
      boundary_next       <= remainder >= CROSSING_REMAIN;
      load_media_count    <= load_base + 64'(quotient_next);
      load_tick_in_second <= quotient_next == 16'(TICKS_SECOND) ? '0 : quotient_next;
      if (remainder >= CROSSING_REMAIN) begin
        remainder <= remainder - CROSSING_REMAIN;
        quotient  <= quotient_next;
      end else begin
        remainder <= remainder + CYCLE_UNITS;
      end
    end
  end

  // TIME SET LOAD
  // The media count is loaded at the first sample boundary of the nominal
  // wallclock at least TIME_SET_DELAY cycles after the write. A second that
  // comes first, or in the same cycle, cancels the load and re-aligns the
  // count itself.
  logic media_load;
  logic advance;                                // the seconds advance this cycle

  assign media_load = load_pending && load_countdown == 0 && boundary_next && !advance && !time_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_steps   <= '0;
      load_countdown <= '0;
      load_pending   <= 1'b0;
    end else if (time_set) begin
      divide_steps   <= 5'd16;
      load_countdown <= 6'(TIME_SET_DELAY - 1);
      load_pending   <= 1'b1;
    end else begin
      if (divide_steps != 0)   divide_steps   <= divide_steps - 5'd1;
      if (load_countdown != 0) load_countdown <= load_countdown - 6'd1;
      if (media_load || advance) load_pending <= 1'b0;
    end
  end

  // NCO
  logic [47:0] nco_phase;
  logic        nco_carry;
  logic [47:0] nco_sum_phase;

  assign {nco_carry, nco_sum_phase} = {1'b0, nco_phase} + {9'd0, nco_step};

  // SECOND TARGETS
  // next_target is (wc_seconds + 1) * 48000, the media count due at the next
  // second, and next_target_less is one below it.
  logic [63:0] next_target, next_target_less;

  assign advance = second_crossing && !time_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_target      <= TICKS_SECOND;
      next_target_less <= TICKS_SECOND - 64'd1;
    end else if (time_set) begin
      next_target      <= set_next_target;
      next_target_less <= set_next_target_less;
    end else if (advance) begin
      next_target      <= next_target + TICKS_SECOND;
      next_target_less <= next_target_less + TICKS_SECOND;
    end
  end

  // WALLCLOCK REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_seconds     <= '0;
      wc_nanoseconds <= '0;
      wc_fraction    <= '0;
      second_pulse   <= 1'b0;
    end else begin
      second_pulse <= advance;
      if (time_set) begin
        wc_seconds     <= time_set_seconds;
        wc_nanoseconds <= time_set_nanoseconds;
        wc_fraction    <= '0;
      end else begin
        wc_nanoseconds <= ns_next;
        wc_fraction    <= fraction_sum;
        if (second_crossing) wc_seconds <= wc_seconds + 48'd1;
      end
    end
  end

  // MEDIA COUNT
  // At a second the count must read next_target once this cycle's own carry
  // is in. Otherwise it is forced there with a tick, flagged as a jump unless
  // it lands exactly one above the old count.
  logic at_target;
  logic one_below;

  assign one_below = media_count == next_target_less;
  assign at_target = nco_carry ? one_below : media_count == next_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase      <= '0;
      media_count    <= '0;
      tick_in_second <= '0;
      tick           <= 1'b0;
      tick_jump      <= 1'b0;
    end else if (media_load) begin
      nco_phase      <= '0;
      media_count    <= load_media_count;
      tick_in_second <= load_tick_in_second;
      tick           <= 1'b1;
      tick_jump      <= 1'b1;
    end else if (advance && !at_target) begin
      nco_phase      <= '0;
      media_count    <= next_target;
      tick_in_second <= '0;
      tick           <= 1'b1;
      tick_jump      <= !one_below;
    end else begin
      nco_phase <= advance ? '0 : nco_sum_phase;
      tick      <= nco_carry;
      tick_jump <= 1'b0;
      if (nco_carry) begin
        media_count    <= media_count + 64'd1;
        tick_in_second <= tick_in_second == TICKS_LAST ? '0 : tick_in_second + 16'd1;
      end
    end
  end

  // PIN OUTPUTS
  // ref_48k resets high to match phase zero, so the release gives no rising
  // edge without a tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_48k <= 1'b1;
      pps     <= 1'b0;
    end else begin
      ref_48k <= !nco_phase[47];
      pps     <= wc_nanoseconds < PPS_WIDTH;
    end
  end

endmodule
