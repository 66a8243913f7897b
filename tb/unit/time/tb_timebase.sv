// Unit testbench of the timebase against a cycle model of its arithmetic.
module tb_timebase;
  timeunit 1ns;
  timeprecision 1ps;

  import aoip_pkg::*;

  localparam longint NS_PER_SECOND = 1_000_000_000;
  localparam longint CYCLES_SECOND = 50_000_000;
  localparam longint WRAP_LEAD     = 10;         // cycles from the forced phase to its wrap

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10ns clk = ~clk;

  // DESIGN
  logic [23:0] time_trim = '0;
  logic [47:0] time_set_seconds = '0;
  logic [29:0] time_set_nanoseconds = '0;
  logic        time_set = 1'b0;
  logic        tick, tick_jump, ref_48k, second_pulse, pps;
  logic [63:0] media_count;
  logic [15:0] tick_in_second;
  logic [47:0] wc_seconds;
  logic [29:0] wc_nanoseconds;

  timebase u_dut (
    .clk, .rst_n,
    .time_trim, .time_set_seconds, .time_set_nanoseconds, .time_set,
    .tick, .tick_jump, .media_count, .tick_in_second, .ref_48k,
    .wc_seconds, .wc_nanoseconds, .second_pulse, .pps
  );

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  bit bad_golden;
  bit bad_set_timing;
  bit stall_after_set;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // SPECIFICATION FORMULAS
  function automatic longint increment(input longint nominal, input longint k, input logic [23:0] trim);
    logic signed [127:0] product;
    product = 128'(signed'(trim)) * 128'(k);
    if (bad_golden) product = product + (128'sd1 <<< 40);
    return nominal + longint'(product >>> 32);
  endfunction

  // The media count load of a time set: the first cycle k >= TIME_SET_DELAY
  // after the write in which 3 N + 60 k crosses a multiple of 62500.
  function automatic void time_set_load(input logic [47:0] seconds, input logic [29:0] nanoseconds,
                                        output longint load_delay, output longint count);
    longint position;
    load_delay = longint'(TIME_SET_DELAY);
    position   = 3 * longint'(nanoseconds) + 60 * load_delay;
    while (position % 62500 >= 60) begin
      load_delay++;
      position += 60;
    end
    count = longint'(seconds) * 48000 + position / 62500;
  endfunction

  // GOLDEN STATE
  longint      cycle = 0;
  logic [47:0] g_seconds;
  logic [63:0] g_clock;              // nanoseconds and fraction, 30.32 bits
  logic [47:0] g_phase;
  logic [63:0] g_count;
  logic        g_tick, g_jump, g_second;
  logic        g_ref, g_pps;
  logic [63:0] g_wc_increment, g_nco_increment;
  bit          g_pending;
  int          g_load_cycles;
  longint      g_position;           // nominal wallclock after a time set, thirds of a nanosecond
  logic [47:0] g_set_seconds;
  bit          g_valid = 0;
  bit          g_force = 0;          // nco_phase held by force this cycle
  logic [47:0] g_force_value;

  // realignment cases at each second
  int case_carry_in = 0;             // the 48,000th wrap in the second's cycle
  int case_early = 0;                // one or more cycles before
  int case_late = 0;                 // one cycle after, tick without jump
  int case_jump = 0;                 // forced with tick_jump
  int case_literal_differs = 0;      // target != c + 1 disagrees with the output table

  task automatic golden_reset();
    g_seconds = '0;
    g_clock = '0;
    g_phase = '0;
    g_count = '0;
    g_tick = 1'b0;
    g_jump = 1'b0;
    g_second = 1'b0;
    g_ref = 1'b1;
    g_pps = 1'b0;
    g_wc_increment = 64'(WC_NOMINAL);
    g_nco_increment = 64'(NCO_NOMINAL);
    g_pending = 0;
  endtask

  // One core cycle of the specification's arithmetic, from the state after
  // the previous edge and the inputs before this one.
  task automatic golden_step();
    logic [48:0] phase_sum;
    logic [63:0] carried, target;
    bit          crossing = 0;
    bit          media_load = 0;

    g_ref = !g_phase[47];
    g_pps = g_clock[61:32] < 30'd10_000_000;

    if (time_set) begin
      g_seconds = time_set_seconds;
      g_clock   = {2'b00, time_set_nanoseconds, 32'd0};
    end else begin
      g_clock = g_clock + g_wc_increment;
      if (g_clock[63:32] >= 32'(NS_PER_SECOND)) begin
        g_clock   = g_clock - (64'(NS_PER_SECOND) << 32);
        g_seconds = g_seconds + 1;
        crossing  = 1;
      end
    end

    if (time_set) begin
      g_pending     = 1;
      g_load_cycles = 0;
      g_position    = 3 * longint'(time_set_nanoseconds);
      g_set_seconds = time_set_seconds;
    end else if (g_pending) begin
      g_load_cycles++;
      g_position += 60;
      media_load = g_load_cycles >= TIME_SET_DELAY && g_position % 62500 < 60;
    end
    if (crossing) begin
      g_pending  = 0;
      media_load = 0;
    end

    phase_sum = {1'b0, g_phase} + 49'(g_nco_increment);
    carried   = g_count + 64'(phase_sum[48]);
    g_tick    = phase_sum[48];
    g_jump    = 1'b0;
    g_phase   = phase_sum[47:0];

    if (media_load) begin
      g_pending = 0;
      g_count   = 64'(longint'(g_set_seconds) * 48000 + g_position / 62500);
      if (bad_golden) g_count = g_count + 1;
      g_phase = '0;
      g_tick  = 1'b1;
      g_jump  = 1'b1;
    end else if (crossing) begin
      target  = 64'(g_seconds) * 64'd48000;
      g_phase = '0;
      if (carried != target) begin
        if ((target != carried + 1) != (target != g_count + 1)) case_literal_differs++;
        g_jump  = target != g_count + 1;
        if (g_jump) case_jump++;
        else        case_late++;
        g_count = target;
        g_tick  = 1'b1;
      end else begin
        if (phase_sum[48]) case_carry_in++;
        else               case_early++;
        g_count = carried;
      end
    end else begin
      g_count = carried;
    end
    g_second = crossing;
  endtask

  // TRIM TRACKING
  // The golden takes the new increments in the cycle the design starts using
  // them, after checking their value and that they came within 64 cycles.
  longint      trim_write_cycle = 0;
  logic [23:0] trim_written = '0;
  int          trim_latency_worst = 0;

  // COMPARISON
  int mismatches = 0;
  int compared = 0;

  always @(posedge clk) begin
    logic [63:0] wc_in_use, nco_in_use;
    cycle <= cycle + 1;
    if (!rst_n) begin
      golden_reset();
      g_valid = 1;
    end else begin
      wc_in_use  = {24'd0, u_dut.ns_step, u_dut.fraction_step};
      nco_in_use = {24'd0, u_dut.nco_step};
      if (wc_in_use != g_wc_increment || nco_in_use != g_nco_increment) begin
        check(wc_in_use == 64'(increment(WC_NOMINAL, WC_TRIM_K, trim_written))
              && nco_in_use == 64'(increment(NCO_NOMINAL, NCO_TRIM_K, trim_written)),
              $sformatf("increments for trim %0d: %0d %0d, expected %0d %0d", signed'(trim_written),
                        wc_in_use, nco_in_use, increment(WC_NOMINAL, WC_TRIM_K, trim_written),
                        increment(NCO_NOMINAL, NCO_TRIM_K, trim_written)));
        if (int'(cycle - trim_write_cycle) > trim_latency_worst) trim_latency_worst = int'(cycle - trim_write_cycle);
        g_wc_increment  = wc_in_use;
        g_nco_increment = nco_in_use;
      end
      if (g_force) g_phase = g_force_value;
      golden_step();
      if (g_force) g_phase = g_force_value;
    end
  end

  always @(negedge clk) begin
    if (rst_n && g_valid) begin
      compared++;
      if (media_count !== g_count || tick !== g_tick || tick_jump !== g_jump || second_pulse !== g_second
          || wc_seconds !== g_seconds || wc_nanoseconds !== g_clock[61:32]
          || tick_in_second !== 16'(g_count % 48000) || ref_48k !== g_ref || pps !== g_pps) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH cycle %0d: count %0d/%0d tick %b/%b jump %b/%b second %b/%b s %0d/%0d ns %0d/%0d tis %0d/%0d ref %b/%b pps %b/%b",
                   cycle, media_count, g_count, tick, g_tick, tick_jump, g_jump, second_pulse, g_second,
                   wc_seconds, g_seconds, wc_nanoseconds, g_clock[61:32], tick_in_second, g_count % 48000,
                   ref_48k, g_ref, pps, g_pps);
      end
    end
  end

  // REFERENCE EDGES
  // Each rising edge of ref_48k comes one cycle after a tick cycle. The
  // reset sets ref_48k high at once, which is an edge of its own.
  logic ref_previous = 1'b1;
  logic tick_previous = 1'b0;
  int   ref_edges = 0;
  int   ref_edges_alone = 0;
  int   ref_edges_reset = 0;

  always @(negedge clk) begin
    if (ref_48k && !ref_previous) begin
      if (!rst_n) ref_edges_reset++;
      else begin
        ref_edges++;
        if (!tick_previous) begin
          ref_edges_alone++;
          $display("ref_48k rising edge without a tick at cycle %0d", cycle);
        end
      end
    end
    ref_previous  = ref_48k;
    tick_previous = tick;
  end

  // REFERENCE SHIFT AT THE SECOND
  // The first second after a time-set load must move the reference edge by
  // no more than one core cycle plus the trim over the load delay. It is
  // read from the design's own NCO, so it holds whatever the golden says.
  localparam longint LOAD_DELAY_MAX = longint'(TIME_SET_DELAY) + 1042;
  bit  set_loaded = 0;
  real shift_worst = 0.0;
  int  shift_checked = 0;

  function automatic real magnitude(input real value);
    return value < 0 ? -value : value;
  endfunction

  always @(posedge clk) begin
    logic [48:0] phase_sum;
    longint      offset;
    real         shift, bound;
    if (!rst_n || time_set) begin
      set_loaded = 0;
    end else if (u_dut.media_load) begin
      set_loaded = 1;
    end else if (u_dut.advance && set_loaded) begin
      set_loaded = 0;
      phase_sum = {1'b0, u_dut.nco_phase} + {9'd0, u_dut.nco_step};
      offset    = longint'(u_dut.media_count) + longint'(phase_sum[48]) - longint'(u_dut.next_target);
      shift     = (real'(offset) * 2.0 ** 48 + real'(phase_sum[47:0])) / real'(u_dut.nco_step);
      bound     = 1.0 + real'(LOAD_DELAY_MAX) * magnitude(real'(signed'(trim_written))) * 1.0e-9;
      shift_checked++;
      if (magnitude(shift) > magnitude(shift_worst)) shift_worst = shift;
      $display("second at cycle %0d moves the reference edge by %.3f cycles, trim %0d", cycle, shift,
               signed'(trim_written));
      check(magnitude(shift) <= bound,
            $sformatf("second after a time set moves the reference edge by %.3f cycles, limit %.3f", shift, bound));
    end
  end

  // TICK RECORD
  // Every tick and second of a segment, for the once-only and interval checks.
  longint      tick_cycles [$];
  logic [63:0] tick_counts [$];
  bit          tick_jumps [$];
  longint      second_cycles [$];
  logic [47:0] second_values [$];
  longint      forced_cycle = -1;

  always @(negedge clk) begin
    if (rst_n && tick) begin
      tick_cycles.push_back(cycle);
      tick_counts.push_back(media_count);
      tick_jumps.push_back(tick_jump);
    end
    if (rst_n && second_pulse) begin
      second_cycles.push_back(cycle);
      second_values.push_back(wc_seconds);
    end
  end

  // TIME-SET LEVEL HOLD
  int          set_level_age = 0;
  int          set_unsteady = 0;
  logic [77:0] set_level_previous = '0;

  always @(posedge clk) begin
    if ({time_set_seconds, time_set_nanoseconds} != set_level_previous) set_level_age = 0;
    else set_level_age++;
    set_level_previous = {time_set_seconds, time_set_nanoseconds};
    if (time_set && set_level_age < 2) set_unsteady++;
  end

  // DRIVERS
  task automatic cycles(input longint count);
    for (longint n = 0; n < count; n++) @(negedge clk);
  endtask

  task automatic write_trim(input int ppb);
    @(negedge clk);
    time_trim = 24'(ppb);
    trim_written = 24'(ppb);
    trim_write_cycle = cycle;
  endtask

  task automatic set_time(input logic [47:0] seconds, input logic [29:0] nanoseconds);
    @(negedge clk);
    time_set_seconds = seconds;
    time_set_nanoseconds = nanoseconds;
    if (!bad_set_timing) cycles(2);
    @(negedge clk);
    time_set = 1'b1;
    @(negedge clk);
    time_set = 1'b0;
  endtask

  // SEGMENT CHECKS
  task automatic clear_record();
    tick_cycles.delete();
    tick_counts.delete();
    tick_jumps.delete();
    second_cycles.delete();
    second_values.delete();
  endtask

  // Each second's count S * 48000 appears at exactly one tick, and ticks
  // between jumps and seconds come every floor or ceil of 2^48 / increment.
  task automatic check_segment(input string name, input int expected_seconds, input bit expect_once = 1);
    longint shortest, longest, interval;
    longint period_low, period_high;
    int     irregular = 0;
    bit     seconds_once = 1;
    period_low  = longint'((64'd1 << 48) / g_nco_increment);
    period_high = period_low + 1;
    shortest = 64'h7FFF_FFFF_FFFF_FFFF;
    longest = 0;
    foreach (second_values[s]) begin
      logic [63:0] due;
      int          seen = 0;
      due = 64'(second_values[s]) * 64'd48000;
      foreach (tick_counts[t]) begin
        if (tick_counts[t] == due) seen++;
      end
      if (seen != 1) begin
        seconds_once = 0;
        $display("%s: count %0d for second %0d issued %0d times", name, due, second_values[s], seen);
      end
    end
    for (int t = 1; t < tick_cycles.size(); t++) begin
      bit near_second = 0;
      foreach (second_cycles[s]) if (second_cycles[s] >= tick_cycles[t - 1] && second_cycles[s] <= tick_cycles[t]) near_second = 1;
      if (forced_cycle >= tick_cycles[t - 1] && forced_cycle <= tick_cycles[t]) near_second = 1;
      if (tick_jumps[t] || tick_jumps[t - 1] || near_second) continue;
      interval = tick_cycles[t] - tick_cycles[t - 1];
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
      if (interval < period_low || interval > period_high) irregular++;
      if (tick_counts[t] != tick_counts[t - 1] + 1) irregular++;
    end
    check(second_values.size() == expected_seconds,
          $sformatf("%s: %0d seconds crossed, expected %0d", name, second_values.size(), expected_seconds));
    if (expect_once) check(seconds_once, $sformatf("%s: each second's tick issued once", name));
    check(irregular == 0, $sformatf("%s: %0d ticks off the period %0d..%0d", name, irregular, period_low, period_high));
    $display("%s: %0d ticks, intervals %0d..%0d cycles, %0d seconds", name, tick_cycles.size(), shortest, longest,
             second_values.size());
  endtask

  // The jump tick of a time set comes at the load cycle of time_set_load
  // unless a second comes first or in that cycle, which cancels it.
  task automatic check_time_set(input string name, input logic [47:0] seconds, input logic [29:0] nanoseconds,
                                input longint load_cycle);
    longint load_delay;
    longint count;
    bit     cancelled = 0;
    bit     found = 0;
    int     early_jumps = 0;
    time_set_load(seconds, nanoseconds, load_delay, count);
    foreach (second_cycles[s]) if (second_cycles[s] > load_cycle && second_cycles[s] <= load_cycle + load_delay) cancelled = 1;
    foreach (tick_cycles[t]) begin
      if (tick_cycles[t] == load_cycle + load_delay) begin
        found = 1;
        if (!cancelled)
          check(tick_jumps[t] && tick_counts[t] == 64'(count),
                $sformatf("%s: tick %0d (jump %b) %0d cycles after the load, expected %0d with jump", name,
                          tick_counts[t], tick_jumps[t], load_delay, count));
      end
      if (tick_jumps[t] && tick_cycles[t] > load_cycle && tick_cycles[t] < load_cycle + load_delay
          && !(cancelled && tick_counts[t] == 64'(seconds + 1) * 64'd48000))
        early_jumps++;
    end
    if (cancelled) begin
      check(early_jumps == 0, $sformatf("%s: load cancelled by the second, %0d other jump ticks", name, early_jumps));
      $display("%s: media count load cancelled by the second", name);
    end else begin
      check(found, $sformatf("%s: time-set tick %0d cycles after the load", name, load_delay));
      check(early_jumps == 0, $sformatf("%s: %0d jump ticks before the load", name, early_jumps));
      $display("%s: media count %0d loaded %0d cycles after the write", name, 64'(count), load_delay);
    end
  endtask

  // With +stall_after_set the NCO is held at zero phase for TIME_SET_DELAY
  // cycles after each load, as if the count were loaded in the fortieth
  // cycle with the sample fraction dropped. The reference shift check must
  // then fail.
  task automatic stall_nco_after_load(input longint limit, output longint spent);
    spent = 0;
    while (!(tick && tick_jump) && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    g_force_value = '0;
    g_force = 1;
    forced_cycle = cycle;
    force u_dut.nco_phase = '0;
    cycles(longint'(TIME_SET_DELAY));
    release u_dut.nco_phase;
    g_force = 0;
    spent += longint'(TIME_SET_DELAY);
  endtask

  // Time set to a little before a second, run across it, check.
  task automatic run_second(input string name, input logic [47:0] seconds, input longint before_ns,
                            input int follow_seconds = 0, input bit expect_once = 1);
    longint load_cycle;
    longint run;
    clear_record();
    set_time(seconds, 30'(NS_PER_SECOND - before_ns));
    load_cycle = cycle;
    run = before_ns / 20 + 3000 + longint'(follow_seconds) * CYCLES_SECOND;
    if (stall_after_set) begin
      longint spent;
      stall_nco_after_load(run, spent);
      run -= spent;
    end
    cycles(run);
    check_time_set(name, seconds, 30'(NS_PER_SECOND - before_ns), load_cycle);
    check_segment(name, 1 + follow_seconds, expect_once);
  endtask

  // The NCO phase is forced for one cycle so that the wrap to S * 48000 comes
  // at a chosen cycle around the second. With trim 0 the wallclock step is
  // exactly 20 ns, so a time set 40 us before the second crosses it 2000
  // cycles after the load, and the count waits for that wrap at S * 48000 - 1.
  task automatic run_forced_wrap(input string name, input logic [47:0] seconds, input int wrap_offset);
    longint load_cycle;
    clear_record();
    set_time(seconds, 30'(NS_PER_SECOND - 40_000));
    load_cycle = cycle;
    cycles(longint'(wrap_offset) + 2000 - WRAP_LEAD - 1);
    g_force_value = 48'((64'd1 << 48) - 64'(WRAP_LEAD) * g_nco_increment + 64'd1);
    force u_dut.nco_phase = g_force_value;
    g_force = 1;
    forced_cycle = cycle;
    set_loaded = 0;
    @(negedge clk);
    release u_dut.nco_phase;
    g_force = 0;
    cycles(3000);
    check_time_set(name, seconds, 30'(NS_PER_SECOND - 40_000), load_cycle);
    check_segment(name, 1);
  endtask

  // MAIN
  int trims [7] = '{0, 25000, -25000, 1000000, -1000000, 8388607, -8388608};

  initial begin
    logic [47:0] seconds;
    int          mismatches_before;
    bit          long_run;
    bad_golden     = $test$plusargs("bad_golden");
    bad_set_timing = $test$plusargs("bad_set_timing");
    stall_after_set = $test$plusargs("stall_after_set");
    long_run       = !$test$plusargs("short");

    cycles(5);
    rst_n = 1'b1;

    // from reset at nominal rate
    clear_record();
    cycles(20000);
    check(tick_counts.size() > 0 && tick_counts[0] == 1 && !tick_jumps[0], "first tick after reset counts 1");
    check_segment("reset", 0);

    // several trims, three seconds each by time set
    foreach (trims[k]) begin
      write_trim(trims[k]);
      cycles(70);
      for (int n = 0; n < 3; n++) begin
        seconds = {16'($urandom()), $urandom()};
        run_second($sformatf("trim %0d, second %0d", trims[k], n), seconds, 2_000 + longint'($urandom_range(0, 400_000)));
      end
    end

    // three seconds in a row at +25,000 ppb from 3 ms before the first
    write_trim(25000);
    cycles(70);
    if (long_run) run_second("trim 25000, three seconds in a row", 48'h0000_1234_5678, 3_000_000, 2);
    else          run_second("trim 25000, 3 ms before a second", 48'h0000_1234_5678, 3_000_000, 0);

    // the wrap to S * 48000 three cycles before, in, and one cycle after the
    // second's cycle, and a count lagging by more than one tick
    write_trim(0);
    cycles(70);
    run_forced_wrap("wrap three cycles before the second", 48'd600, -3);
    run_forced_wrap("wrap in the second's cycle", 48'd601, 0);
    run_forced_wrap("wrap one cycle after the second", 48'd602, 1);
    run_second("time set at 0.99 of a sample", 48'd603, 187_708, 0);

    // trim written during a multiplication, and right before a second
    write_trim(-3000);
    cycles(5);
    write_trim(17000);
    cycles(70);
    clear_record();
    set_time(48'd77, 30'(NS_PER_SECOND - 30_000));
    cycles(1400);
    write_trim(-25000);
    cycles(3000);
    check_segment("trim written before a second", 1);

    // time set at 0 ns, and with the sample boundary in the fortieth cycle
    // and in the one before
    clear_record();
    set_time(48'd5, 30'd0);
    cycles(2000);
    check_time_set("time set at 0 ns", 48'd5, 30'd0, cycle - 2000);
    check_segment("time set at 0 ns", 0);
    clear_record();
    set_time(48'd6, 30'd61_700);
    cycles(2000);
    check_time_set("boundary in the fortieth cycle", 48'd6, 30'd61_700, cycle - 2000);
    clear_record();
    set_time(48'd7, 30'd61_720);
    cycles(2000);
    check_time_set("boundary in the thirty-ninth cycle", 48'd7, 30'd61_720, cycle - 2000);

    // a second between the wallclock load and the media count load cancels
    // the load
    run_second("time set 400 ns before a second", 48'd900, 400, 0);
    run_second("time set 20 ns before a second", 48'd1000, 20, 0);
    run_second("time set 1 ns before a second", 48'd1001, 1, 0);

    // a second time set while the first is pending
    clear_record();
    set_time(48'd4000, 30'd500_000_000);
    cycles(10);
    set_time(48'd4100, 30'd250_000_000);
    mismatches_before = mismatches;
    cycles(3000);
    check_time_set("time set while one is pending", 48'd4100, 30'd250_000_000, cycle - 3000);

    // reset in mid-run, and a time set in the first cycle after release
    write_trim(25000);
    cycles(70);
    time_set_seconds = 48'd31;
    time_set_nanoseconds = 30'(NS_PER_SECOND - 10_000);
    cycles(3);
    rst_n = 1'b0;
    cycles(3);
    @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    trim_write_cycle = cycle;
    time_set = 1'b1;
    clear_record();
    cycles(2);
    time_set = 1'b0;
    cycles(3000);
    check_time_set("time set in the first cycle after reset", 48'd31, 30'(NS_PER_SECOND - 10_000), cycle - 3000);
    check_segment("time set in the first cycle after reset", 1);
    check(wc_seconds == 48'd32, "wallclock after reset and time set");

    // SUMMARY
    check(mismatches == 0, $sformatf("%0d of %0d cycles differ from the golden", mismatches, compared));
    check(trim_latency_worst <= 64, $sformatf("trim took effect within %0d cycles", trim_latency_worst));
    check(set_unsteady == 0, "time-set levels held from two cycles before each pulse");
    check(shift_checked >= 20, $sformatf("reference shift checked at %0d seconds after a time set", shift_checked));
    $display("reference shift at the second after a time set: %0d seconds, worst %.3f cycles", shift_checked,
             shift_worst);
    check(ref_edges > 0 && ref_edges_alone == 0,
          $sformatf("%0d of %0d ref_48k rising edges without a tick in the cycle before", ref_edges_alone, ref_edges));
    check(case_carry_in > 0 && case_early > 0 && case_late > 0 && case_jump > 0,
          "every realignment case occurred: wrap before, in and after the second's cycle, and forced");
    $display("realignment: %0d wrap in the cycle, %0d before, %0d after, %0d forced with jump, %0d where the literal jump rule differs",
             case_carry_in, case_early, case_late, case_jump, case_literal_differs);
    $display("%0d cycles compared, trim latency worst %0d cycles, %0d ref_48k edges, %0d of them at a reset",
             compared, trim_latency_worst, ref_edges + ref_edges_reset, ref_edges_reset);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_timebase failed");
    $finish;
  end

endmodule
