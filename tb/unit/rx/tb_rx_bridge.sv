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

  // Near edges after a far reset at which a side may still take a transfer: two, and a third
  // when the first synchronizer flop resolves late.
`ifdef AOIP_METASTABLE
  localparam int WINDOW = 3;
`else
  localparam int WINDOW = 2;
`endif

  // DUT
  logic        rst_rx_n   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  rx_word_t    in_word    = '0;
  logic        in_up;
  logic        in_dropped = 1'b0;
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
  logic [5:0]  event_reset_drops;
  logic [3:0]  event_down_drops;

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

  // RESET HISTORY
  realtime rx_assert_at    = -1.0e9;
  realtime rx_release_at   = -1.0e9;
  realtime core_assert_at  = -1.0e9;
  realtime core_release_at = -1.0e9;
  int      rx_reset_core_edges = 100;   // core edges since the rx reset asserted, while it is held
  int      core_reset_rx_edges = 100;

  int      window = WINDOW;

  always @(negedge rst_rx_n)   begin rx_assert_at = $realtime;   rx_reset_core_edges = 0; end
  always @(posedge rst_rx_n)   rx_release_at = $realtime;
  always @(negedge rst_core_n) begin core_assert_at = $realtime; core_reset_rx_edges = 0; end
  always @(posedge rst_core_n) core_release_at = $realtime;

  // READY CONSUMERS
  // Each ready-type output is taken by two flops of its domain, one clocked 0.5 ns early. They
  // must agree at every edge, for a far reset asserted at any phase.
  int probe_edges[4];
  int probe_disagree[4];
  int probe_off_edge[4];

  ready_probe #(.NAME ("in_ready"))  u_probe_in_ready  (.clk (clk_rx), .rst_n (rst_rx_n), .value (in_ready),
    .edges (probe_edges[0]), .disagreements (probe_disagree[0]), .changes_off_edge (probe_off_edge[0]));
  ready_probe #(.NAME ("in_up"))     u_probe_in_up     (.clk (clk_rx), .rst_n (rst_rx_n), .value (in_up),
    .edges (probe_edges[1]), .disagreements (probe_disagree[1]), .changes_off_edge (probe_off_edge[1]));
  ready_probe #(.NAME ("out_valid")) u_probe_out_valid (.clk (clk_core), .rst_n (rst_core_n), .value (out_valid),
    .edges (probe_edges[2]), .disagreements (probe_disagree[2]), .changes_off_edge (probe_off_edge[2]));
  ready_probe #(.NAME ("rx_up"))     u_probe_rx_up     (.clk (clk_core), .rst_n (rst_core_n), .value (rx_up),
    .edges (probe_edges[3]), .disagreements (probe_disagree[3]), .changes_off_edge (probe_off_edge[3]));

  // WORD NUMBERING
  // Data words carry their global number in bits 23:0 and their frame in 31:24. A status word
  // carries random flags in 31:24 and the number in 23:0, so loss and reordering show.
  typedef struct {
    int      id;
    bit      first;
    realtime taken;
    int      epoch;
  } written_t;

  written_t written[$];                 // words taken by the bridge and not yet read
  int       next_id = 0;
  int       write_epoch = 0;            // advanced whenever the rx side sees the crossing down
  int       boundary_id = -1;           // first word taken after the crossing last came up
  bit       boundary_pending = 0;
  int       offers_far_reset = 0;       // rx edges with a word offered while the core is in reset
  int       firsts_after_reset = 0;     // words taken in the first in_ready cycle after a reset
  int       window_writes = 0;          // words taken at rx edges after a core reset asserted

  // WRITER
  // Frames of 2 to 40 data words. A word is offered every fourth cycle in a frame, with
  // occasional runs of three in consecutive cycles as after the end of a burst. A frame is
  // abandoned while the crossing is down, and a new RX_FIRST is offered at once.
  bit          writer_enable = 1;
  bit          writer_every_cycle = 0;
  int          frame_words = 0;
  int          longest_frame = 42;
  int          word_index = 0;
  int          frame_number = 0;
  int          pace = 0;
  bit          ready_before = 0;

  always @(posedge clk_rx) begin
    bit accepted;
    accepted = in_valid && in_ready;

    // A side takes nothing while its own domain is in reset, nor from the fourth own edge
    // after the far reset asserted (the third without late resolution).
    if (!rst_core_n) core_reset_rx_edges++;
    if (!rst_rx_n) check(!in_ready && !in_up, "in_ready or in_up while the rx side is in reset");
    if (!rst_core_n && core_reset_rx_edges > window)
      check(!in_ready && !in_up, $sformatf("in_ready or in_up at rx edge %0d after the core reset asserted",
                                           core_reset_rx_edges));
    if (in_valid && !rst_core_n && rst_rx_n) offers_far_reset++;

    if (accepted) begin
      written_t entry;
      if (!rst_core_n) begin
        window_writes++;
        check(core_reset_rx_edges <= window,
              $sformatf("word taken at rx edge %0d after the core reset asserted", core_reset_rx_edges));
      end
      if (boundary_pending) begin
        boundary_id      = int'(in_word.data[23:0]);
        boundary_pending = 0;
        if (!ready_before) firsts_after_reset++;
      end
      entry.id    = int'(in_word.data[23:0]);
      entry.first = in_word.kind == RX_FIRST;
      entry.taken = $realtime;
      entry.epoch = write_epoch;
      written.push_back(entry);
      next_id++;
      word_index++;
      pace = 0;
    end
    ready_before = in_ready;

    if (!in_up) begin
      if (!boundary_pending) write_epoch++;
      boundary_pending = 1;
      if (word_index != 0 || frame_words == 0) begin
        word_index  = 0;
        frame_words = $urandom_range(3, longest_frame);
        frame_number++;
      end
    end else if (word_index == frame_words) begin
      word_index  = 0;
      frame_words = $urandom_range(3, longest_frame);
      frame_number++;
    end

    if (accepted || !in_valid) begin
      pace++;
      if (writer_enable && (writer_every_cycle || word_index == 0 || word_index >= frame_words - 3 ||
                            pace >= 4 || $urandom_range(0, 9) == 0)) begin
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
  bit       new_epoch = 1;              // the next word read starts a new crossing epoch
  bit       frame_open = 0;
  int       aborts = 0;
  int       stall_left = 0;
  int       stall_request = 0;          // a stall of this many cycles, started by the sequence
  bit       reader_stalls = 1;
  int       frames_read = 0;
  int       words_read = 0;
  int       window_reads = 0;           // words read at core edges after an rx reset asserted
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
  int       overflow_before = 0;

  // Frames left in the bridge at an rx reset: RX_FIRST words taken by the bridge and not read.
  // Those taken at least 60 ns before the reset must be counted, later ones may be.
  bit       drops_due = 0;
  int       drops_low = 0;
  int       drops_high = 0;
  int       reset_stops = 0;
  int       reset_drops_total = 0;
  int       reset_drops_exact = 0;      // stops at which the bounds were equal
  int       reset_drops_window = 0;     // frames taken in the last 60 ns before a reset
  int       reset_drops_most = 0;

  always @(posedge clk_core) begin
    if (!rst_rx_n) rx_reset_core_edges++;
    if (!rst_core_n) check(!out_valid && !rx_up, "out_valid or rx_up while the core side is in reset");
    if (!rst_rx_n && rx_reset_core_edges > window)
      check(!out_valid && !rx_up, $sformatf("out_valid or rx_up at core edge %0d after the rx reset asserted",
                                            rx_reset_core_edges));
    if (!rst_core_n) begin
      frame_open        = 0;
      overflow_expected = 0;
      cut_expected      = 0;
      pending_good = 0; pending_fcs = 0; pending_runt = 0; pending_oversize = 0;
      pending_rx_er = 0; pending_cut = 0;
      rx_up_before    = 0;
      valid_before    = 0;
      overflow_now    = 0;
      overflow_before = 0;
      drops_due       = 0;
      new_epoch       = 1;
      written.delete();
    end else begin
      // Frames left in the bridge, one cycle after the first cycle with rx_up low
      if (drops_due) begin
        reset_stops++;
        reset_drops_total += int'(event_reset_drops);
        if (int'(event_reset_drops) > reset_drops_most) reset_drops_most = int'(event_reset_drops);
        if (drops_low == drops_high) reset_drops_exact++;
        reset_drops_window += drops_high - drops_low;
        check(int'(event_reset_drops) >= drops_low + (inject == "drops" ? 1 : 0) && int'(event_reset_drops) <= drops_high,
              $sformatf("event_reset_drops %0d at an rx reset, %0d to %0d frames left in the bridge",
                        event_reset_drops, drops_low, drops_high));
      end else begin
        check(event_reset_drops == '0, $sformatf("event_reset_drops %0d without a crossing stop", event_reset_drops));
      end
      drops_due = 0;

      // The open frame is aborted exactly in the first cycle with rx_up low
      check(out_abort == (frame_open && !rx_up && (inject == "abort" ? !rx_up_before : rx_up_before)),
            $sformatf("out_abort %0d, frame open %0d, rx_up %0d after %0d", out_abort, frame_open, rx_up, rx_up_before));
      if (out_abort) begin
        aborts++;
        pending_cut++;
        cut_expected++;
      end
      if (rx_up_before && !rx_up) begin
        drops_due  = 1;
        drops_low  = 0;
        drops_high = 0;
        foreach (written[i]) begin
          if (written[i].first) begin
            drops_high++;
            if (written[i].taken <= rx_assert_at - 60.0) drops_low++;
          end
        end
        written.delete();
        frame_open = 0;
        new_epoch  = 1;
      end
      if (!rx_up_before && rx_up) begin
        // Words of earlier epochs were taken in the rx edges after a core reset asserted
        while (written.size() > 0 && written[0].epoch != write_epoch) void'(written.pop_front());
      end
      rx_up_before = rx_up;

      if (out_valid && out_ready) begin
        int id;
        id = int'(out_word.data[23:0]);
        words_read++;
        if (!rst_rx_n) begin
          window_reads++;
          check(rx_reset_core_edges <= window,
                $sformatf("word %0d read at core edge %0d after the rx reset asserted", id, rx_reset_core_edges));
        end
        if (!valid_before && new_epoch) first_reads_after_reset++;
        if (inject == "order" && words_read == 3000) id = id + 1;

        // Order within an epoch and across resets. Words read after an rx reset asserted
        // are words taken before it, in order.
        if (new_epoch) begin
          check(id == boundary_id + (inject == "reset" ? 1 : 0),
                $sformatf("first word after a reset is %0d, first taken is %0d", id, boundary_id));
          new_epoch  = 0;
          frame_open = 0;
        end else begin
          check(id == last_id + 1, $sformatf("word %0d follows %0d", id, last_id));
        end
        last_id = id;
        check(written.size() > 0 && written[0].id == id,
              $sformatf("word %0d read, %0d is the oldest word taken", id, written.size() > 0 ? written[0].id : -1));
        if (written.size() > 0) void'(written.pop_front());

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
            // An overflowed frame counts only as overflow
            if (flags[6] && !flags[3]) pending_runt++;
            if (flags[5] && !flags[3]) pending_oversize++;
            if (flags[4] && !flags[3]) pending_rx_er++;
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

      // Counter events, at most two cycles after their cause
      if (event_good)     begin check(pending_good > 0, "event_good without a good status");       pending_good--; end
      if (event_fcs)      begin check(pending_fcs > 0, "event_fcs without an FCS error status");   pending_fcs--; end
      if (event_runt)     begin check(pending_runt > 0, "event_runt without a runt status");       pending_runt--; end
      if (event_oversize) begin check(pending_oversize > 0, "event_oversize without its status"); pending_oversize--; end
      if (event_rx_er)    begin check(pending_rx_er > 0, "event_rx_er without its status");       pending_rx_er--; end
      if (event_cut)      begin check(pending_cut > 0, "event_cut without out_abort");            pending_cut--; end
    end

    // Stalls
    if (stall_request > 0) begin
      stall_left    = stall_request;
      stall_request = 0;
    end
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

  // DROPPED WHILE DOWN
  // in_dropped pulses, one rx cycle each and at least two cycles apart. A pulse counts when
  // the core has been out of reset for 45 ns and the rx side for 30 ns, and no rx reset
  // follows within 100 ns. One in the first 30 ns of a core reset, in the first 45 ns after
  // its release, in the first 30 ns after an rx release or in the 100 ns before an rx reset
  // may count or not. Any other pulse never counts. The sum of event_down_drops since the
  // last core reset must lie between the pulses that count, once each is ten core cycles old
  // (counted from the core side seeing the rx side again after a reset), and those that
  // count or may count.
  typedef enum int {COUNTS, MAY_COUNT, NEVER} pulse_kind_t;

  typedef struct {
    realtime     at;
    realtime     due;
    pulse_kind_t kind;
  } pulse_t;

  pulse_t  pulses[$];                   // since the last core reset asserted
  int      pulse_rate = 40;             // one pulse in about this many rx cycles
  bit      pulse_before = 0;
  int      pulses_total = 0;
  int      pulses_counting = 0;
  int      pulses_never = 0;
  int      pulses_either = 0;
  int      down_sum = 0;
  int      down_sum_max = 0;

  always @(posedge clk_rx) begin
    if (in_dropped) begin
      pulse_t pulse;
      pulse.at  = $realtime;
      pulse.due = $realtime;
      if (!rst_rx_n)                                 pulse.kind = NEVER;
      else if (!rst_core_n)                          pulse.kind = ($realtime - core_assert_at < 30.0) ? MAY_COUNT : NEVER;
      else if ($realtime - core_release_at < 45.0)   pulse.kind = MAY_COUNT;
      else if ($realtime - rx_release_at < 30.0)     pulse.kind = MAY_COUNT;
      else                                           pulse.kind = COUNTS;
      // The core side adds steps while it sees the rx side out of reset, which it does again
      // at most 100 ns after an rx release and 60 ns after a core release.
      if (pulse.due < rx_release_at + 100.0)   pulse.due = rx_release_at + 100.0;
      if (pulse.due < core_release_at + 60.0)  pulse.due = core_release_at + 60.0;
      pulse.due = pulse.due + 200.0;
      if (inject == "down" && pulses_total == 100) pulse.kind = NEVER;
      pulses.push_back(pulse);
      pulses_total++;
    end
    // Pulses start 1 ns after the edge, and never in two rx cycles in a row
    if (!pulse_before && writer_enable && $urandom_range(1, pulse_rate) == 1) begin
      #1 in_dropped = 1'b1;
      pulse_before  = 1;
    end else begin
      #1 in_dropped = 1'b0;
      pulse_before  = 0;
    end
  end

  // An rx reset makes the pulses of the 100 ns before it uncertain
  always @(negedge rst_rx_n) begin
    foreach (pulses[i]) if (pulses[i].kind == COUNTS && $realtime - pulses[i].at < 100.0) pulses[i].kind = MAY_COUNT;
  end

  always @(negedge rst_core_n) begin
    foreach (pulses[i]) begin
      if (pulses[i].kind == COUNTS)    pulses_counting++;
      if (pulses[i].kind == MAY_COUNT) pulses_either++;
      if (pulses[i].kind == NEVER)     pulses_never++;
    end
    pulses.delete();
    down_sum = 0;
  end

  always @(posedge clk_core) begin
    int low;
    int high;
    if (rst_core_n) begin
      down_sum += int'(event_down_drops);
      // Steps wait while the core side does not see the rx side, and at most three come in
      // one core cycle otherwise.
      if ($realtime - rx_assert_at > 400.0 && $realtime - core_release_at > 400.0)
        check(event_down_drops <= 4'd3, $sformatf("event_down_drops %0d in one cycle", event_down_drops));
    end
    low  = 0;
    high = 0;
    foreach (pulses[i]) begin
      if (pulses[i].kind == COUNTS && pulses[i].due <= $realtime) low++;
      if (pulses[i].kind != NEVER && pulses[i].at < $realtime) high++;
    end
    check(down_sum >= low && down_sum <= high,
          $sformatf("event_down_drops add up to %0d since the core reset, %0d to %0d pulses", down_sum, low, high));
    if (down_sum > down_sum_max) down_sum_max = down_sum;
  end

  // STAMP COUNTER
  // count advances by one per rx edge and is cleared by the rx reset. stamp_now loaded at core
  // edge e holds the count loaded at the last rx edge at or before e - 40 ns.
  realtime      edge_time[$];
  logic [23:0]  edge_count[$];
  logic [23:0]  count_before = '0;
  int           stamp_checks = 0;

  always @(posedge clk_rx) begin
    #0.001;
    if (rst_rx_n && $realtime - rx_assert_at > 20.0 && $realtime - rx_release_at > 20.0)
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
    logic [23:0] older;
    e = $realtime;
    #0.002;
    if (inject == "stamp") target = e - 20.0;
    else                   target = e - 40.0;
    if (rst_rx_n && rst_core_n && e - rx_assert_at > 200.0 && e - rx_release_at > 200.0 &&
        e - core_assert_at > 200.0 && e - core_release_at > 200.0 && edge_time.size() > 20) begin
      // Values at the last rx edge before the target and at or before it, which differ only
      // when an edge falls on the target itself.
      // A late first flop shows the count one edge older.
      earlier = 'x;
      later  = 'x;
      older  = 'x;
      foreach (edge_time[i]) begin
        if (edge_time[i] < target - 0.000001) begin
          older   = earlier;
          earlier = edge_count[i];
        end
        if (edge_time[i] <= target + 0.000001) later = edge_count[i];
      end
`ifndef AOIP_METASTABLE
      older = earlier;
`endif
      check(stamp_now == earlier || stamp_now == later || stamp_now == older,
            $sformatf("stamp_now %0d, count at e - 40 ns %0d", stamp_now, later));
      stamp_checks++;
    end
  end

  // RESET DRIVERS
  bit in_up_fell = 0;
  bit rx_up_fell = 0;
  always @(negedge in_up) in_up_fell = 1;
  always @(negedge rx_up) rx_up_fell = 1;

  // The crossing must go down after a reset of either side, however short, and come back.
  task automatic wait_crossing;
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

  task automatic assert_reset(input bit rx_side, input bit core_side, input real length_ns);
    // Between edges: core edges fall on whole 10 ns, and 0.37 ns keeps clear of them.
    #(0.37);
    in_up_fell = 0;
    rx_up_fell = 0;
    if (rx_side)   rst_rx_n = 1'b0;
    if (core_side) rst_core_n = 1'b0;
    #(length_ns);
    // Released 1 ns after the own clock edge, because Verilator lets a nonblocking assignment made
    // at the edge reach the design at that same edge.
    fork
      if (rx_side)   begin @(posedge clk_rx);   #1 rst_rx_n = 1'b1;   end
      if (core_side) begin @(posedge clk_core); #1 rst_core_n = 1'b1; end
    join
    wait_crossing();
  endtask

  // One side's reset asserted at a set time before the next edge of the other side's clock.
  // The rx clock drifts by less than 0.1 ps a period, which does not move the phase.
  task automatic reset_at_phase(input bit rx_side, input real before_edge_ns, input real length_ns);
    in_up_fell = 0;
    rx_up_fell = 0;
    if (rx_side) begin
      @(posedge clk_core);
      #(20.0 - before_edge_ns) rst_rx_n = 1'b0;
    end else begin
      @(posedge clk_rx);
      #(8.0 - before_edge_ns) rst_core_n = 1'b0;
    end
    #(length_ns);
    if (rx_side) begin @(posedge clk_rx);   #1 rst_rx_n = 1'b1;   end
    else         begin @(posedge clk_core); #1 rst_core_n = 1'b1; end
    wait_crossing();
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
    begin
      int counting;
      int either;
      counting = 0;
      either   = 0;
      foreach (pulses[i]) begin
        if (pulses[i].kind == COUNTS)    counting++;
        if (pulses[i].kind == MAY_COUNT) either++;
      end
      if (either == 0)
        check(down_sum == counting, $sformatf("event_down_drops add up to %0d, %0d pulses count", down_sum, counting));
    end
    writer_enable = 1;
  endtask

  initial begin
    int window_writes_before;
    int window_reads_before;

    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    if (inject == "window") window = WINDOW - 1;

    #100;
    @(posedge clk_rx) #1 rst_rx_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    wait (rx_up);

    // Traffic with stalls over a whole sweep of the rx clock
    #220us;
    quiet_check();

    // rx resets in mid-traffic, every third in a long reader stall with the bridge full of
    // short frames
    for (int k = 0; k < 30; k++) begin
      if (k % 3 == 0) begin
        longest_frame = 5;
        #($urandom_range(1000, 7000) * 1.0);
        stall_request = 100;
        #1000;
        longest_frame = 42;
      end else begin
        #($urandom_range(2000, 8000) * 1.0);
      end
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

    // Far resets at 40 phases against the near clock, each way, with a word offered in every
    // cycle and the reader always ready, so that transfers are due at the first near edges.
    // Pulses of in_dropped come every second rx cycle that allows one, so steps of the drop
    // count are crossing at every reset.
    reader_stalls      = 0;
    writer_every_cycle = 1;
    pulse_rate         = 2;
    window_writes_before = window_writes;
    window_reads_before  = window_reads;
    // The writer pauses between resets, so that the bridge has room at the far reset.
    for (int k = 0; k < 40; k++) begin
      writer_enable = 0;
      #($urandom_range(1500, 3000) * 1.0);
      writer_enable = 1;
      #150;
      reset_at_phase(1, 0.05 + 19.9 * k / 40.0, $urandom_range(30, 200) * 1.0);
      writer_enable = 0;
      #($urandom_range(1500, 3000) * 1.0);
      writer_enable = 1;
      #150;
      reset_at_phase(0, 0.05 + 7.9 * k / 40.0, $urandom_range(30, 200) * 1.0);
    end
    check(window_reads - window_reads_before >= 40,
          $sformatf("only %0d words read after an rx reset asserted", window_reads - window_reads_before));
    check(window_writes - window_writes_before >= 40,
          $sformatf("only %0d words taken after a core reset asserted", window_writes - window_writes_before));
    reader_stalls      = 1;
    writer_every_cycle = 0;
    pulse_rate         = 40;
    #5us;
    quiet_check();

    // Long runs of pulses at the highest rate wrap the 4-bit drop count many times, with
    // short rx resets among them.
    pulse_rate = 1;
    #20us;
    for (int k = 0; k < 10; k++) begin
      #($urandom_range(1000, 3000) * 1.0);
      assert_reset(1, 0, $urandom_range(30, 100) * 1.0);
    end
    #20us;
    pulse_rate = 40;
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
    check(reset_stops >= 80 && reset_drops_total >= 100 && reset_drops_most >= 6,
          $sformatf("only %0d rx resets with %0d frames left in the bridge, at most %0d", reset_stops,
                    reset_drops_total, reset_drops_most));
    foreach (probe_edges[i]) begin
      check(probe_edges[i] > 10000 && probe_disagree[i] == 0 && probe_off_edge[i] == 0,
            $sformatf("ready probe %0d: %0d edges, %0d disagreements, %0d changes between edges", i, probe_edges[i],
                      probe_disagree[i], probe_off_edge[i]));
    end
    foreach (pulses[i]) begin
      if (pulses[i].kind == COUNTS)    pulses_counting++;
      if (pulses[i].kind == MAY_COUNT) pulses_either++;
      if (pulses[i].kind == NEVER)     pulses_never++;
    end
    check(pulses_counting >= 1000 && pulses_never >= 20 && down_sum_max >= 100,
          $sformatf("only %0d pulses that count, %0d that never count, largest sum %0d", pulses_counting, pulses_never,
                    down_sum_max));
    $display("%0d frames, %0d words read, %0d aborts", frames_read, words_read, aborts);
    $display("%0d long stalls, %0d full cycles, %0d stamp checks", long_stalls, full_seen, stamp_checks);
    $display("window: %0d words read after an rx reset asserted, %0d taken after a core reset asserted",
             window_reads, window_writes);
    $display("rx resets: %0d, %0d frames left in the bridge (at most %0d), %0d with exact bounds, %0d frames in the last 60 ns",
             reset_stops, reset_drops_total, reset_drops_most, reset_drops_exact, reset_drops_window);
    $display("in_dropped: %0d pulses, %0d count, %0d never, %0d either way, largest sum %0d", pulses_total,
             pulses_counting, pulses_never, pulses_either, down_sum_max);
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
