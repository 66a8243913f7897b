// Testbench for the receive bridge: drifting rx clock, stalls, resets of either side, counters and stamp counter.
module tb_rx_bridge;
  import aoip_pkg::*;

  // CLOCKS
  // The rx clock sweeps from -100 to +100 ppm and back every 200 us.
  logic clk_rx   = 1'b0;
  logic clk_core = 1'b0;
  real  ppm      = 0.0;

  always #10.0 clk_core = ~clk_core;

  initial forever begin
    real phase;
    phase = ($realtime / 1000.0) / 200.0;                       // in sweeps
    phase = phase - $floor(phase);
    ppm   = (phase < 0.5) ? (-100.0 + 400.0 * phase) : (300.0 - 400.0 * phase);
    #(4.0 * (1.0 + ppm * 1.0e-6)) clk_rx = ~clk_rx;
  end

  // DUT
  logic        rst_rx_n   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  rx_word_t    in_word    = '0;
  logic        in_up;
  logic [23:0] count;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  rx_word_t    out_word;
  logic        out_abort;
  logic        rx_up;
  logic [23:0] stamp_now;
  logic [15:0] frames_cut;
  logic [15:0] frames_overflow;
  logic        event_good;
  logic        event_fcs;
  logic        event_runt;
  logic        event_oversize;
  logic        event_rx_er;
  logic        event_cut;
  logic [3:0]  event_overflow;

  rx_bridge dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // WORD NUMBERING
  // Data words carry their global number in bits 23:0 and their frame in 31:24. A status word
  // carries random flags in 31:24 and the number in 23:0, so loss and reordering show.
  int       next_id = 0;
  int       epoch = 0;                  // bumped at every reset assertion
  int       boundary_id = -1;           // first word accepted after the last reset assertion
  bit       boundary_pending = 0;
  int       offers_far_reset = 0;       // rx edges with a word offered while the core is in reset
  int       firsts_after_reset = 0;     // words accepted in the first in_ready cycle after a reset

  // WRITER
  // Frames of 2 to 40 data words. A word is offered every fourth cycle in a frame, with
  // occasional runs of three in consecutive cycles as after the end of a burst. A frame is
  // abandoned while the crossing is down, and a new RX_FIRST is offered at once.
  bit          writer_enable = 1;
  int          frame_words = 0;
  int          word_index = 0;
  int          frame_number = 0;
  int          pace = 0;
  bit          ready_before = 0;

  always @(posedge clk_rx) begin
    bit accepted;
    accepted = in_valid && in_ready;
    if (accepted) begin
      if (boundary_pending) begin
        boundary_id      = int'(in_word.data[23:0]);
        boundary_pending = 0;
        if (!ready_before) firsts_after_reset++;
      end
      next_id++;
      word_index++;
      pace = 0;
    end
    ready_before = in_ready;

    if (!in_up) begin
      if (word_index != 0 || frame_words == 0) begin
        word_index  = 0;
        frame_words = $urandom_range(3, 42);
        frame_number++;
      end
    end else if (word_index == frame_words) begin
      word_index  = 0;
      frame_words = $urandom_range(3, 42);
      frame_number++;
    end

    if (accepted || !in_valid) begin
      pace++;
      if (writer_enable && (word_index == 0 || word_index >= frame_words - 3 || pace >= 4 ||
                            $urandom_range(0, 9) == 0)) begin
        rx_word_t word;
        word.lane = 2'd0;
        if (word_index == 0)                     word.kind = RX_FIRST;
        else if (word_index == frame_words - 2)  word.kind = RX_LAST;
        else if (word_index == frame_words - 1)  word.kind = RX_STATUS;
        else                                     word.kind = RX_DATA;
        if (word.kind == RX_LAST) word.lane = 2'($urandom);
        if (word.kind == RX_STATUS)
          word.data = {($urandom_range(0, 1) == 0) ? 8'h00 : 8'($urandom), 24'(next_id)};
        else
          word.data = {8'(frame_number), 24'(next_id)};
        in_valid <= 1'b1;
        in_word  <= word;
      end else begin
        in_valid <= 1'b0;
      end
    end else if (!in_up) begin
      // Keep offering, as the first word of a new frame, so the first ready cycle is a transfer.
      rx_word_t word;
      word.kind = RX_FIRST;
      word.lane = 2'd0;
      word.data = {8'(frame_number), 24'(next_id)};
      in_word <= word;
    end
  end

  // READER
  // Random stalls, and now and then a stall long enough to fill the bridge. After a reset
  // the reader waits with out_ready high, so the first valid cycle is a read.
  int       last_id = -1;
  int       read_epoch = 0;
  bit       frame_open = 0;
  bit       abort_due = 0;              // a frame was open when the crossing stopped
  int       cycles_since_down = 0;
  int       aborts = 0;
  int       stall_left = 0;
  bit       reader_stalls = 1;
  int       frames_read = 0;
  int       words_read = 0;
  int       overflow_expected = 0;      // frames_overflow since the last core reset
  int       cut_expected = 0;
  int       pending_good = 0, pending_fcs = 0, pending_runt = 0, pending_oversize = 0;
  int       pending_rx_er = 0, pending_cut = 0;
  bit       rx_up_before = 0;
  int       first_reads_after_reset = 0;
  bit       valid_before = 0;
  int       long_stalls = 0;
  int       full_seen = 0;
  int       overflow_now = 0;
  int       abort_delay_max = -1;
  int       aborts_before_down = 0;
  int       overflow_before = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_open        = 0;
      abort_due         = 0;
      overflow_expected = 0;
      cut_expected      = 0;
      pending_good = 0; pending_fcs = 0; pending_runt = 0; pending_oversize = 0;
      pending_rx_er = 0; pending_cut = 0;
      rx_up_before = 0;
      valid_before = 0;
      overflow_now    = 0;
      overflow_before = 0;
    end else begin
      // Crossing stop with a frame open: out_abort within 3 core cycles of rx_up falling
      if (out_abort) begin
        aborts++;
        pending_cut++;
        cut_expected++;
        check(frame_open && (!rx_up || !rst_rx_n), "out_abort without an open frame and a crossing stop");
        if (abort_due) begin
          check(cycles_since_down <= 3 + (inject == "abort" ? -3 : 0),
                $sformatf("out_abort %0d core cycles after rx_up fell", cycles_since_down));
          abort_delay_max = (cycles_since_down > abort_delay_max) ? cycles_since_down : abort_delay_max;
        end else begin
          aborts_before_down++;
          check(inject != "abort", "out_abort before rx_up fell");
        end
        abort_due  = 0;
        frame_open = 0;
      end
      if (rx_up_before && !rx_up && frame_open) begin
        abort_due = 1;
        cycles_since_down = 0;
      end
      if (abort_due && cycles_since_down > 3) begin
        check(0, "no out_abort within 3 core cycles of the crossing stop with a frame open");
        abort_due  = 0;
        frame_open = 0;
      end
      rx_up_before = rx_up;

      if (out_valid && out_ready) begin
        int id;
        id = int'(out_word.data[23:0]);
        words_read++;
        check(!abort_due, "word read before the out_abort of the frame cut");
        if (!valid_before && read_epoch != epoch) first_reads_after_reset++;
        if (inject == "order" && words_read == 3000) id = id + 1;

        // Order across resets
        if (read_epoch != epoch) begin
          check(id == boundary_id + (inject == "reset" ? 1 : 0),
                $sformatf("first word after a reset is %0d, first accepted is %0d", id, boundary_id));
          read_epoch = epoch;
          frame_open = 0;
        end else begin
          check(id == last_id + 1, $sformatf("word %0d follows %0d", id, last_id));
        end
        last_id = id;

        // Frame structure
        if (!frame_open) begin
          check(out_word.kind == RX_FIRST, $sformatf("word %0d kind %0d outside a frame", id, out_word.kind));
          frame_open = (out_word.kind == RX_FIRST);
        end else begin
          check(out_word.kind != RX_FIRST, $sformatf("word %0d: RX_FIRST inside a frame", id));
          if (out_word.kind == RX_STATUS) begin
            logic [7:0] flags;
            int         overflowed;
            flags = out_word.data[31:24];
            overflowed = int'(flags[3]) + int'(flags[2:0]);
            frame_open = 0;
            frames_read++;
            overflow_expected += overflowed;
            if (flags[7:3] == 5'b0) pending_good++;
            if (flags[7] && !flags[3]) pending_fcs++;
            if (flags[6]) pending_runt++;
            if (flags[5]) pending_oversize++;
            if (flags[4]) pending_rx_er++;
            overflow_now = overflowed;
          end
        end
      end
      // event_overflow belongs to the cycle after the one in which its status word is taken
      check(event_overflow == 4'(overflow_before),
            $sformatf("event_overflow %0d in a cycle after a status word that gives %0d (this cycle's gives %0d)",
                      event_overflow, overflow_before, overflow_now));
      overflow_before = overflow_now;
      overflow_now    = 0;
      valid_before = out_valid;
      if (abort_due) cycles_since_down++;

      // Counter events, at most two cycles after their cause
      if (event_good)     begin check(pending_good > 0, "event_good without a good status");       pending_good--; end
      if (event_fcs)      begin check(pending_fcs > 0, "event_fcs without an FCS error status");   pending_fcs--; end
      if (event_runt)     begin check(pending_runt > 0, "event_runt without a runt status");       pending_runt--; end
      if (event_oversize) begin check(pending_oversize > 0, "event_oversize without its status"); pending_oversize--; end
      if (event_rx_er)    begin check(pending_rx_er > 0, "event_rx_er without its status");       pending_rx_er--; end
      if (event_cut)      begin check(pending_cut > 0, "event_cut without out_abort");            pending_cut--; end
    end

    // Stalls
    if (!rx_up || !rst_core_n) begin
      out_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if (reader_stalls && $urandom_range(0, 999) == 0) begin
      stall_left = $urandom_range(60, 120);
      long_stalls++;
      out_ready <= 1'b0;
    end else begin
      out_ready <= !reader_stalls || ($urandom_range(0, 3) != 0);
    end
  end

  always @(posedge clk_rx) if (in_valid && !in_ready && in_up && rst_rx_n) full_seen++;

  // RESET CHECKS
  // Nothing crosses while either side is in reset.
  always @(posedge clk_rx) begin
    if (!rst_rx_n) check(!in_ready, "in_ready while the rx side is in reset");
    if (in_valid && in_ready && !rst_core_n) check(0, "word taken while the core side is in reset");
    if (in_valid && !rst_core_n && rst_rx_n) offers_far_reset++;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) check(!out_valid && !rx_up, "out_valid or rx_up while the core side is in reset");
    if (!rst_rx_n) check(!out_valid, "out_valid while the rx side is in reset");
  end

  // STAMP COUNTER
  // count advances by one per rx edge and is cleared by the rx reset. stamp_now loaded at core
  // edge e holds the count loaded at the last rx edge at or before e - 40 ns.
  realtime      edge_time[$];
  logic [23:0]  edge_count[$];
  logic [23:0]  count_before = '0;
  realtime      last_rx_reset = -1.0e9;
  realtime      last_core_reset = -1.0e9;
  int           stamp_checks = 0;

  always @(posedge clk_rx) begin
    #0.001;
    if (rst_rx_n && $realtime - last_rx_reset > 20.0)
      check(count == count_before + 24'd1, $sformatf("count %0d after %0d", count, count_before));
    if (!rst_rx_n) check(count == 24'd0, "count not cleared in reset");
    count_before = count;
    edge_time.push_back($realtime - 0.001);
    edge_count.push_back(count);
    if (edge_time.size() > 40) begin
      void'(edge_time.pop_front());
      void'(edge_count.pop_front());
    end
  end

  always @(posedge clk_core) begin
    realtime e;
    realtime target;
    logic [23:0] earlier;
    logic [23:0] later;
    e = $realtime;
    #0.002;
    if (inject == "stamp") target = e - 20.0;
    else                   target = e - 40.0;
    if (rst_rx_n && rst_core_n && e - last_rx_reset > 200.0 && e - last_core_reset > 200.0 &&
        edge_time.size() > 20) begin
      // Values at the last rx edge before the target and at or before it, which differ only
      // when an edge falls on the target itself.
      earlier = 'x;
      later  = 'x;
      foreach (edge_time[i]) begin
        if (edge_time[i] < target - 0.000001) earlier = edge_count[i];
        if (edge_time[i] <= target + 0.000001) later = edge_count[i];
      end
      check(stamp_now == earlier || stamp_now == later,
            $sformatf("stamp_now %0d, count at e - 40 ns %0d", stamp_now, later));
      stamp_checks++;
    end
  end

  // RESET DRIVERS
  bit in_up_fell = 0;
  bit rx_up_fell = 0;
  always @(negedge in_up) in_up_fell = 1;
  always @(negedge rx_up) rx_up_fell = 1;

  task automatic assert_reset(input bit rx_side, input bit core_side, input real length_ns);
    // Between edges: core edges fall on whole 10 ns, and 0.37 ns keeps clear of them.
    #(0.37);
    epoch++;
    boundary_pending = 1;
    in_up_fell = 0;
    rx_up_fell = 0;
    if (rx_side)   begin rst_rx_n = 1'b0;   last_rx_reset = $realtime; end
    if (core_side) begin rst_core_n = 1'b0; last_core_reset = $realtime; end
    #(length_ns);
    // Released 1 ns after the own clock edge, because Verilator lets a nonblocking assignment made
    // at the edge reach the design at that same edge.
    fork
      if (rx_side)   begin @(posedge clk_rx);   #1 rst_rx_n = 1'b1;   last_rx_reset = $realtime; end
      if (core_side) begin @(posedge clk_core); #1 rst_core_n = 1'b1; last_core_reset = $realtime; end
    join
    fork
      begin
        wait (in_up_fell && rx_up_fell);
        wait (in_up && rx_up);
      end
      begin
        #20us;
        check(0, "crossing did not go down and come back within 20 us of a reset");
      end
    join_any
    disable fork;
  endtask

  // SEQUENCE
  task automatic quiet_check;
    writer_enable = 0;
    wait (!in_valid);
    #2us;
    check(pending_good == 0 && pending_fcs == 0 && pending_runt == 0 && pending_oversize == 0 &&
          pending_rx_er == 0 && pending_cut == 0,
          $sformatf("events missing: good %0d fcs %0d runt %0d oversize %0d rx_er %0d cut %0d", pending_good,
                    pending_fcs, pending_runt, pending_oversize, pending_rx_er, pending_cut));
    check(frames_overflow == 16'(overflow_expected + (inject == "count" ? 1 : 0)),
          $sformatf("frames_overflow %0d, expected %0d", frames_overflow, overflow_expected));
    check(frames_cut == 16'(cut_expected), $sformatf("frames_cut %0d, expected %0d", frames_cut, cut_expected));
    writer_enable = 1;
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));

    #100;
    @(posedge clk_rx) #1 rst_rx_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    wait (rx_up);

    // Traffic with stalls over a whole sweep of the rx clock
    #220us;
    quiet_check();

    // rx resets in mid-traffic
    for (int k = 0; k < 30; k++) begin
      #($urandom_range(2000, 8000) * 1.0);
      assert_reset(1, 0, $urandom_range(30, 400) * 1.0);
    end
    #5us;
    quiet_check();

    // core resets in mid-traffic
    for (int k = 0; k < 30; k++) begin
      #($urandom_range(2000, 8000) * 1.0);
      assert_reset(0, 1, $urandom_range(30, 400) * 1.0);
    end
    #5us;
    quiet_check();

    // both, and each while the other is held
    for (int k = 0; k < 20; k++) begin
      #($urandom_range(2000, 8000) * 1.0);
      assert_reset(k % 2 == 0, 1, $urandom_range(30, 400) * 1.0);
    end
    #5us;
    quiet_check();

    // Without reader stalls, the bridge passes the full write rate
    reader_stalls = 0;
    #50us;
    quiet_check();

    check(stamp_checks > 10000, $sformatf("only %0d stamp_now checks", stamp_checks));
    check(offers_far_reset > 0, "no word offered while the core side was in reset");
    check(firsts_after_reset >= 40, $sformatf("only %0d writes in the first ready cycle after a reset", firsts_after_reset));
    check(first_reads_after_reset >= 40, $sformatf("only %0d reads in the first valid cycle after a reset", first_reads_after_reset));
    check(aborts >= 5, $sformatf("only %0d out_abort pulses", aborts));
    check(full_seen > 0 && long_stalls > 0, "the bridge never filled");
    $display("%0d frames, %0d words read, %0d aborts (%0d before rx_up fell, at most %0d cycles after it)",
             frames_read, words_read, aborts, aborts_before_down, abort_delay_max);
    $display("%0d long stalls, %0d full cycles, %0d stamp checks", long_stalls, full_seen, stamp_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
