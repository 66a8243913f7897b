// Testbench for the transmit bridge and its cdc_fifo: stalls, resets of either side, start rule.
module tb_tx_bridge;
  import aoip_pkg::*;

  // CLOCKS
  // Unrelated periods, so that every phase between the two clocks is visited.
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;

  always #10.0037 clk_core = ~clk_core;
  always #3.9971  clk_tx   = ~clk_tx;

  // DUT
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n   = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  tx_word_t    in_word    = '0;
  logic        tx_up;
  logic [15:0] dropped_frames;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  tx_word_t    out_word;
  logic        out_start;

  tx_bridge dut (.*);

  // Near edges after a far reset at which a side may still take a transfer: two, and a third
  // when the first synchronizer flop resolves late.
`ifdef AOIP_METASTABLE
  localparam int WINDOW = 3;
`else
  localparam int WINDOW = 2;
`endif

  // Edges of each clock since the other side's reset last asserted, whether or not it is
  // still asserted
  int tx_reset_core_edges = 100;
  int core_reset_tx_edges = 100;
  int window_writes = 0;
  int window_reads  = 0;
  int window        = WINDOW;

  always @(negedge rst_tx_n)   tx_reset_core_edges = 0;
  always @(negedge rst_core_n) core_reset_tx_edges = 0;

  // READY CONSUMERS
  // Each ready-type output is taken by two flops of its domain, one clocked 0.5 ns early. They
  // must agree at every edge, for a far reset asserted at any phase.
  int probe_edges[4];
  int probe_disagree[4];
  int probe_off_edge[4];

  ready_probe #(.NAME ("in_ready"))  u_probe_in_ready  (.clk (clk_core), .rst_n (rst_core_n), .value (in_ready),
    .edges (probe_edges[0]), .disagreements (probe_disagree[0]), .changes_off_edge (probe_off_edge[0]));
  ready_probe #(.NAME ("tx_up"))     u_probe_tx_up     (.clk (clk_core), .rst_n (rst_core_n), .value (tx_up),
    .edges (probe_edges[1]), .disagreements (probe_disagree[1]), .changes_off_edge (probe_off_edge[1]));
  ready_probe #(.NAME ("out_valid")) u_probe_out_valid (.clk (clk_tx), .rst_n (rst_tx_n), .value (out_valid),
    .edges (probe_edges[2]), .disagreements (probe_disagree[2]), .changes_off_edge (probe_off_edge[2]));
  ready_probe #(.NAME ("out_start")) u_probe_out_start (.clk (clk_tx), .rst_n (rst_tx_n), .value (out_start),
    .edges (probe_edges[3]), .disagreements (probe_disagree[3]), .changes_off_edge (probe_off_edge[3]));

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // WORD NUMBERING
  // Every word carries its own number in data[23:0], so loss, duplication and reordering
  // show at the reader. data[31:24] holds the word's index in its frame.
  int          next_id = 0;
  int          frame_lengths[int];      // by sop number
  int          sop_accepted = 0;
  int          eop_read = 0;
  int          eop_read_history[$];     // eop_read count sampled every 10 ns
  int          reset_epoch = 0;         // bumped at every reset assertion
  int          boundary_id = 0;         // first word number accepted after the last reset

  // WRITER
  // Frames of min_words to max_words words, held until accepted. A frame cut by the crossing
  // going down is abandoned, as the egress does, and the next sop is offered at once so that
  // the first cycle of in_ready is a transfer.
  bit          writer_stalls = 1;
  int          min_words = 2;
  int          max_words = 40;
  int          first_writes_after_reset = 0;
  logic        ready_last = 1'b0;
  bit          boundary_pending = 0;
  bit          in_frame = 0;
  int          frame_length = 0;
  int          frame_index = 0;

  bit          tx_down_pending = 0;      // a tx reset asserted and tx_up has not fallen yet

  always @(posedge clk_core) begin
    bit accepted;
    accepted   = in_valid && in_ready;
    ready_last <= in_ready;

    // Words taken after a tx reset asserted: at its first two or three core edges only, and
    // lost with the flush
    tx_reset_core_edges++;
    if (!tx_up) tx_down_pending = 0;
    if (accepted && tx_down_pending) begin
      window_writes++;
      check(tx_reset_core_edges <= window, $sformatf("word taken at core edge %0d after a tx reset asserted",
                                                     tx_reset_core_edges));
    end
    if (!rst_core_n) check(!in_ready && !tx_up, "in_ready or tx_up while the core side is in reset");

    if (accepted) begin
      if (in_word.sop) begin
        sop_accepted++;
        frame_lengths[next_id] = frame_length;
      end
      if (!ready_last && boundary_pending) first_writes_after_reset++;
      if (boundary_pending) begin
        boundary_id      = next_id;
        boundary_pending = 0;
      end
      next_id++;
      frame_index++;
      if (in_word.eop) in_frame = 0;
    end

    if (!tx_up) begin
      boundary_pending = 1;
      if (in_frame && frame_index != 0) in_frame = 0;
    end

    if (!in_frame) begin
      in_frame     = 1;
      frame_length = $urandom_range(min_words, max_words);
      frame_index  = 0;
    end

    if (accepted || !in_valid || !tx_up) begin
      if (writer_stalls && tx_up && ($urandom_range(0, 3) == 0)) begin
        in_valid <= 1'b0;
      end else begin
        in_valid     <= 1'b1;
        in_word.data <= {8'(frame_index), 24'(next_id)};
        in_word.sop  <= (frame_index == 0);
        in_word.eop  <= (frame_index == frame_length - 1);
        in_word.lane <= (frame_index == 0) ? 2'd2 : 2'($urandom_range(0, 3));
      end
    end
  end

  // READER
  // Either random stalls, or like the MAC: start on the start rule with the sop at the
  // head, then take one word every fourth cycle without a pause.
  bit          reader_stalls = 1;
  bit          reader_mac    = 0;
  int          last_id       = -1;
  int          read_epoch    = 0;
  int          frame_expect  = -1;      // index in frame of the next word, -1 between frames
  int          frame_sop_id  = 0;
  int          first_reads_after_reset = 0;
  int          underruns     = 0;
  int          frames_read   = 0;
  logic        valid_last    = 1'b0;
  bit          mac_busy      = 0;
  int          mac_phase     = 0;
  int          mac_epoch     = 0;

  always @(posedge clk_tx) begin
    bit window_read;
    valid_last <= out_valid;

    // Words read after a core reset asserted: at its first two or three tx edges only, and
    // written before it, in order
    core_reset_tx_edges++;
    window_read = core_reset_tx_edges <= window;
    if (!rst_tx_n) check(!out_valid, "out_valid while the tx side is in reset");
    if (!rst_core_n && core_reset_tx_edges > window)
      check(!out_valid, $sformatf("out_valid at tx edge %0d after a core reset asserted", core_reset_tx_edges));

    if (out_valid && out_ready) begin
      int id;
      int index;
      id    = int'(out_word.data[23:0]);
      index = int'(out_word.data[31:24]);
      if (window_read) window_reads++;
      if (!valid_last && read_epoch != reset_epoch && !window_read) first_reads_after_reset++;
      if (inject == "duplicate" && id == 500) id = 499;

      // Order, loss and stale words
      if (read_epoch != reset_epoch && !window_read) begin
        check(id >= boundary_id, $sformatf("word %0d read after a reset, first new word is %0d", id, boundary_id));
        read_epoch   = reset_epoch;
        frame_expect = -1;
      end else begin
        check(id == last_id + 1, $sformatf("word %0d follows %0d without a reset", id, last_id));
      end
      last_id = id;

      // Whole frames
      if (frame_expect < 0) begin
        check(out_word.sop && index == 0, $sformatf("word %0d starts a frame without sop", id));
        frame_sop_id = id;
        frame_expect = 1;
      end else begin
        check(!out_word.sop && index == frame_expect, $sformatf("word %0d out of place in its frame", id));
        frame_expect++;
      end
      if (out_word.eop) begin
        check(frame_lengths.exists(frame_sop_id) && frame_lengths[frame_sop_id] == frame_expect,
              $sformatf("frame at %0d ends after %0d words", frame_sop_id, frame_expect));
        frame_expect = -1;
        eop_read++;
        frames_read++;
        mac_busy = 0;
      end
    end else if (reader_mac && mac_busy && out_ready && !out_valid) begin
      if (mac_epoch == reset_epoch) begin
        underruns++;
        check(0, "frame ran dry after the start rule");
      end
      mac_busy = 0;
    end

    // After a reset the reader waits with out_ready high, so the first valid cycle is a read.
    if (!reader_mac) begin
      out_ready <= (reader_stalls && read_epoch == reset_epoch) ? ($urandom_range(0, 2) != 0) : 1'b1;
    end else begin
      out_ready <= 1'b0;
      if (mac_epoch != reset_epoch) mac_busy = 0;
      if (!mac_busy) begin
        if (out_valid && out_word.sop && out_start && !(out_ready && !out_valid)) begin
          mac_busy  = 1;
          mac_phase = 0;
          mac_epoch = reset_epoch;
        end
      end else begin
        mac_phase++;
        if (mac_phase % 4 == 0) out_ready <= 1'b1;
      end
    end
  end

  // Every 10 ns, for the drop count check
  initial forever begin
    #10;
    eop_read_history.push_back(eop_read);
    if (eop_read_history.size() > 20) void'(eop_read_history.pop_front());
  end

  // Core edges with a word offered while the tx side is in reset, which the
  // mid-traffic case must reach.
  int offers_in_tx_reset = 0;

  always @(posedge clk_core) begin
    if (in_valid && !rst_tx_n && rst_core_n) offers_in_tx_reset++;
  end

  // A reset is asserted between clock edges, never on one, so the order of
  // events in a time step cannot decide a check.
  task automatic off_edges;
    real core_phase;
    real tx_phase;
    core_phase = $realtime - 10.004 * $floor($realtime / 10.004);
    tx_phase   = $realtime - 3.997 * $floor($realtime / 3.997);
    if (core_phase < 0.0005 || core_phase > 10.0035 || tx_phase < 0.0005 || tx_phase > 3.9965) #1ps;
  endtask

  // RESET DRIVERS
  // Asserted at any time, released on the own clock as the reset synchronizers do. The release
  // comes 1 ns after the edge, because Verilator lets a nonblocking assignment made at the edge
  // reach the design at that same edge.
  int lost_frames = 0;                  // frames lost at earlier resets
  int resets_done = 0;
  int reads_expected = 0;
  bit both_resets = 0;
  bit crossing_fell = 0;

  always @(negedge tx_up) crossing_fell = 1;

  // The crossing must go down after a reset of either side, however short, and come back.
  task automatic wait_crossing;
    fork
      begin
        wait (crossing_fell);
        wait (tx_up);
      end
      begin
        #20us;
        check(0, "crossing did not go down and come back within 20 us of a reset");
      end
    join_any
    disable fork;
  endtask

  // A reset asserts at a random time, or before_edge ns before an edge of the other clock.
  task automatic reset_tx(input int cycles, input real before_edge = -1.0);
    int completed_before;
    int completed_at;
    int lost_before;
    logic [15:0] dropped_before;
    if (before_edge < 0.0) #($urandom_range(0, 7000) * 1ps);
    else begin
      @(posedge clk_core);
      #(20.0074 - before_edge);
    end
    off_edges();
    dropped_before   = dropped_frames;
    lost_before      = lost_frames;
    completed_before = eop_read_history[0];
    if (!both_resets) crossing_fell = 0;
    rst_tx_n = 1'b0;
    tx_down_pending = 1;
    reset_epoch++;
    completed_at = eop_read;
    repeat (cycles) @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;

    // The core side counts every frame started and not read out to its end. An end read
    // within the last 200 ns before the reset may be counted as well.
    wait_crossing();
    if (!both_resets) begin
      int low;
      int high;
      low  = int'(dropped_before) + sop_accepted - completed_at - lost_before;
      high = int'(dropped_before) + sop_accepted - completed_before - lost_before;
      if (inject == "dropcount") low = low + 5;
      check(int'(dropped_frames) >= low && int'(dropped_frames) <= high,
            $sformatf("dropped_frames %0d, expected %0d to %0d", dropped_frames, low, high));
    end
    lost_frames = sop_accepted - eop_read;
    resets_done++;
  endtask

  task automatic reset_core(input int cycles, input real before_edge = -1.0);
    if (before_edge < 0.0) #($urandom_range(0, 7000) * 1ps);
    else begin
      @(posedge clk_tx);
      #(7.9942 - before_edge);
    end
    off_edges();
    if (!both_resets) crossing_fell = 0;
    rst_core_n = 1'b0;
    reset_epoch++;
    repeat (cycles) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    wait_crossing();
    check(dropped_frames == 0, "dropped_frames not cleared by a core reset");
    lost_frames = sop_accepted - eop_read;
    resets_done++;
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (inject == "window") window = WINDOW - 1;

    repeat (3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (5) @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;

    // Random stalls on both sides
    #200us;

    // Each side reset alone, mid-stream, short and long, many times
    for (int round = 0; round < 40; round++) begin
      #($urandom_range(2000, 9000) * 1ns);
      reset_tx((round % 4 == 0) ? 1 : $urandom_range(1, 40));
      #($urandom_range(2000, 9000) * 1ns);
      reset_core((round % 4 == 1) ? 1 : $urandom_range(1, 20));
    end
    #20us;

    // Both sides at once. The crossing falls with the first of the two.
    both_resets   = 1;
    crossing_fell = 0;
    fork
      reset_tx(7);
      reset_core(3);
    join
    both_resets = 0;
    #20us;

    // Tx reset in mid-traffic: the writer offers a word every cycle and the
    // reader never stalls, so in_ready is high when the reset asserts.
    writer_stalls = 0;
    reader_stalls = 0;
    #20us;
    begin
      int offers_before;
      offers_before = offers_in_tx_reset;
      for (int round = 0; round < 20; round++) begin
        #($urandom_range(1000, 3000) * 1ns);
        reset_tx($urandom_range(4, 30));
      end
      check(offers_in_tx_reset - offers_before >= 20,
            $sformatf("only %0d words offered during tx resets in mid-traffic", offers_in_tx_reset - offers_before));
    end

    // Far resets at 40 phases against the near clock, each way, with a word offered in every
    // core cycle and the reader always ready, so that transfers are due at the first near
    // edges.
    begin
      int writes_before;
      int reads_before;
      writes_before = window_writes;
      reads_before  = window_reads;
      for (int round = 0; round < 40; round++) begin
        #($urandom_range(1000, 3000) * 1ns);
        reset_tx($urandom_range(1, 20), 0.05 + 19.9 * round / 40.0);
        #($urandom_range(1000, 3000) * 1ns);
        reset_core($urandom_range(1, 10), 0.05 + 7.9 * round / 40.0);
      end
      check(window_writes - writes_before >= 40,
            $sformatf("only %0d words taken after a tx reset asserted", window_writes - writes_before));
      check(window_reads - reads_before >= 30,
            $sformatf("only %0d words read after a core reset asserted", window_reads - reads_before));
    end
    writer_stalls = 1;
    reader_stalls = 1;
    #20us;

    // Both resets above count as one for the reader
    reads_expected = resets_done - 1;

    // MAC-like reader: frames of 16 to 80 words without stalls inside a frame
    writer_stalls = 0;
    min_words     = 16;
    max_words     = 80;
    reader_stalls = 0;
    reader_mac    = 1;
    #300us;
    for (int round = 0; round < 10; round++) begin
      #($urandom_range(5000, 20000) * 1ns);
      reset_tx($urandom_range(1, 30));
    end
    #50us;

    check(underruns == 0, $sformatf("%0d frames ran dry after the start rule", underruns));
    // The writer also counts the first release at power-up, and the reset of both sides at
    // once reopens the crossing a single time, so the two cancel.
    check(first_writes_after_reset == resets_done, $sformatf("%0d writes in the first ready cycle after %0d resets",
          first_writes_after_reset, resets_done));
    check(first_reads_after_reset == reads_expected, $sformatf("%0d reads in the first valid cycle, %0d expected",
          first_reads_after_reset, reads_expected));
    check(frames_read > 1000, $sformatf("only %0d frames read", frames_read));
    foreach (probe_edges[i]) begin
      check(probe_edges[i] > 10000 && probe_disagree[i] == 0 && probe_off_edge[i] == 0,
            $sformatf("ready probe %0d: %0d edges, %0d disagreements, %0d changes between edges", i, probe_edges[i],
                      probe_disagree[i], probe_off_edge[i]));
    end
    $display("window: %0d words taken after a tx reset asserted, %0d read after a core reset asserted",
             window_writes, window_reads);
    $display("resets %0d, frames read %0d, first-cycle writes and reads after a reset %0d and %0d",
             resets_done, frames_read, first_writes_after_reset, first_reads_after_reset);
    $display("words offered while the tx side was in reset: %0d", offers_in_tx_reset);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_tx_bridge failed");
    $finish;
  end

endmodule
