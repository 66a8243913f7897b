// Testbench for the trace's wire start estimate against the first preamble byte at the RGMII pins.
module tb_wire_start;
  import aoip_pkg::*;

  // CLOCKS
  // Core and tx run at the exact ratio of the PLL, so a round sees two phases of the tx edges
  // against the core edges, 4 ns apart. Each round moves the tx clock on by half a nanosecond
  // while the tx domain is in reset, so eight rounds cover the tx period in 0.5 ns steps.
  localparam int      ROUNDS     = 8;
  localparam realtime PHASE_STEP = 0.5ns;

  logic    clk_core = 1'b0;
  logic    clk_tx   = 1'b0;
  logic    clk_tx90;
  realtime tx_shift = 0;

  always #10.0 clk_core = ~clk_core;

  initial forever begin
    clk_tx = 1'b1;
    #4.0;
    clk_tx = 1'b0;
    #4.0;
    if (tx_shift > 0) begin
      #(tx_shift);
      tx_shift = 0;
    end
  end

  assign #2.0 clk_tx90 = clk_tx;

  // DUT
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n   = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  tx_word_t    in_word    = '0;
  logic        tx_up;
  logic [15:0] dropped_frames;
  logic        bridge_valid;
  logic        bridge_ready;
  tx_word_t    bridge_word;
  logic        bridge_start;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;

  tx_bridge u_bridge (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_word        (in_word),
    .tx_up          (tx_up),
    .dropped_frames (dropped_frames),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .out_valid      (bridge_valid),
    .out_ready      (bridge_ready),
    .out_word       (bridge_word),
    .out_start      (bridge_start)
  );

  mac_tx u_mac (
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .rst_n        (rst_tx_n),
    .in_valid     (bridge_valid),
    .in_ready     (bridge_ready),
    .in_word      (bridge_word),
    .in_start     (bridge_start),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // TRACE TAP
  // Port 0 taps the bridge input as aoip_core wires it, port 1 stays idle.
  logic [NUM_PORTS-1:0]      tap_valid;
  logic [NUM_PORTS-1:0]      tap_ready;
  tx_word_t [NUM_PORTS-1:0]  tap_word;
  logic [NUM_PORTS-1:0]      tap_frame_start;
  logic [NUM_PORTS-1:0][1:0] tap_frame_class;
  logic                      arm = 1'b0;
  logic [31:0]               wc_seconds     = '0;
  logic [29:0]               wc_nanoseconds = '0;
  logic                      record_valid;
  logic [31:0]               record_data;
  logic                      armed;
  logic                      overflow;
  logic [31:0]               dropped;

  // Status that this bench does not look at
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      record_mark, running, full, lost, started, urgent, capture_end, first_drop;
  logic [31:0]               records;
  logic [3:0]                captures;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tap_valid       = {1'b0, in_valid};
  assign tap_ready       = {1'b0, in_ready};
  assign tap_word        = {tx_word_t'('0), in_word};
  assign tap_frame_start = {1'b0, in_valid && in_ready && in_word.sop};
  assign tap_frame_class = {2'd0, (in_word.lane == 2'd2) ? 2'd0 : 2'd3};

  trace_capture u_trace (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .arm             (arm),
    .stop            (1'b0),
    .port_select     (1'b0),
    .hram_ready      (1'b1),
    .written_words   (22'd0),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_word        (tap_word),
    .tap_frame_start (tap_frame_start),
    .tap_frame_class (tap_frame_class),
    .wc_seconds      (wc_seconds),
    .wc_nanoseconds  (wc_nanoseconds),
    .out_valid       (record_valid),
    .out_ready       (1'b1),
    .out_data        (record_data),
    .out_mark        (record_mark),
    .armed           (armed),
    .running         (running),
    .full            (full),
    .overflow        (overflow),
    .lost            (lost),
    .dropped         (dropped),
    .records         (records),
    .started         (started),
    .captures        (captures),
    .urgent          (urgent),
    .capture_end     (capture_end),
    .first_drop      (first_drop)
  );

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

  // WALLCLOCK
  // The value loaded at a core edge is the time of that edge, from an origin close to a
  // second boundary so that the carry into the seconds is crossed early in the run.
  localparam longint WALL_SECONDS = 7;
  localparam longint WALL_ORIGIN  = 999_990_000;     // nanoseconds at time zero

  always @(posedge clk_core) begin
    longint total;
    total = WALL_SECONDS * 1_000_000_000 + WALL_ORIGIN + longint'($realtime);
    wc_seconds     <= 32'(total / 1_000_000_000);
    wc_nanoseconds <= 30'(total % 1_000_000_000);
  end

  // WRITER
  // Frames as the gate writes them, one word a cycle unless stalled. Words change at the
  // falling edge, and in_ready seen there holds up to the rising edge.
  typedef byte unsigned bytes_t[$];

  typedef struct {
    bytes_t data;
    int     lane;
    int     gap;                        // idle cycles before the first word
    int     stall_word;                 // valid low after this word, -1 for none
    int     stall_cycles;
    bit     late_stalls;                // single idle cycles after the 16th word
  } frame_t;

  frame_t sent[$];

  function automatic int words_of(input frame_t frame);
    return (frame.lane + frame.data.size() + 3) / 4;
  endfunction

  task automatic write_frame(input frame_t frame);
    int words;
    int position;
    sent.push_back(frame);
    in_valid = 1'b0;
    repeat (frame.gap) @(negedge clk_core);

    words    = words_of(frame);
    position = -frame.lane;
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      data = '0;
      for (int k = 0; k < 4; k++) begin
        if (position >= 0 && position < frame.data.size()) data[31 - 8 * k -: 8] = frame.data[position];
        position++;
      end
      in_word.data = data;
      in_word.sop  = (w == 0);
      in_word.eop  = (w == words - 1);
      in_word.lane = (w == 0) ? 2'(frame.lane) : 2'((frame.lane + frame.data.size() - 1) % 4);
      in_valid     = 1'b1;
      forever begin
        bit ready_seen;
        ready_seen = in_ready;
        @(negedge clk_core);
        if (ready_seen) break;
      end
      in_valid = 1'b0;
      if (w == frame.stall_word) repeat (frame.stall_cycles) @(negedge clk_core);
      if (frame.late_stalls && w >= 15 && w < words - 1 && $urandom_range(9) == 0) @(negedge clk_core);
    end
  endtask

  function automatic frame_t make_frame(input int length, input int lane, input int gap);
    frame_t frame;
    for (int i = 0; i < length; i++) frame.data.push_back(byte'($urandom));
    frame.lane         = lane;
    frame.gap          = gap;
    frame.stall_word   = -1;
    frame.stall_cycles = 0;
    frame.late_stalls  = 1'b0;
    return frame;
  endfunction

  // Wire time of a frame with preamble, FCS and gap, in core cycles
  function automatic int wire_cycles(input int length);
    return (8 * (length + 24) + 19) / 20;
  endfunction

  // RGMII RECEIVER
  // The start of a frame is the TXC rising edge of its first preamble byte.
  typedef struct {
    realtime start;
    bytes_t  data;
    bit      error;
  } wire_frame_t;

  wire_frame_t on_wire[$];
  wire_frame_t receiving;
  bit          in_frame = 1'b0;
  logic [3:0]  low_nibble;
  logic        tx_en_rise;
  realtime     rise_time;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
    rise_time  = $realtime;
  end

  always @(negedge rgmii_txc) begin
    if (tx_en_rise) begin
      if (!in_frame) begin
        in_frame        = 1'b1;
        receiving.start = rise_time;
        receiving.error = 1'b0;
        receiving.data.delete();
      end
      if (tx_en_rise ^ rgmii_tx_ctl) receiving.error = 1'b1;
      receiving.data.push_back({rgmii_txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      on_wire.push_back(receiving);
    end
  end

  // RECORD STREAM
  // Words leave one a cycle while out_valid is high, as out_ready is tied high.
  typedef struct {
    int     kind;
    int     length;
    longint time_ns;
  } record_t;

  record_t records_seen[$];
  record_t header_now;
  int      header_word = 0;
  int      data_left   = 0;

  always @(negedge clk_core) begin
    if (record_valid) begin
      if (data_left > 0) data_left--;
      else begin
        case (header_word)
          0: begin
            header_now.kind   = int'(record_data[31:24]);
            header_now.length = int'(record_data[15:0]);
          end
          2: header_now.time_ns = longint'(record_data) * 1_000_000_000;
          3: begin
            header_now.time_ns += longint'(record_data[29:0]);
            records_seen.push_back(header_now);
            data_left = (header_now.kind == 1) ? (header_now.length + 3) / 4 : 0;
          end
          default: ;
        endcase
        header_word = (header_word + 1) % 4;
      end
    end
  end

  // COMPARISON
  // The error is the estimate less the time at the pins, so a negative error is early.
  localparam realtime EARLY_LIMIT = -10.7ns;
  localparam realtime LATE_LIMIT  = 13.3ns;
  localparam int      CLASSES     = 3;
  localparam int      SPACINGS    = 3;

  string   class_name   [CLASSES]  = '{"fewer than 16 words", "16 words", "more than 16 words"};
  string   spacing_name [SPACINGS] = '{"line idle", "after the gap", "within 200 ns"};
  int      bin_count [CLASSES][SPACINGS];
  realtime bin_low   [CLASSES][SPACINGS];
  realtime bin_high  [CLASSES][SPACINGS];
  int      histogram [int];
  int      outside   = 0;
  int      compared  = 0;
  realtime previous_end;

  initial begin
    for (int c = 0; c < CLASSES; c++)
      for (int s = 0; s < SPACINGS; s++) begin
        bin_count[c][s] = 0;
        bin_low[c][s]   = 1us;
        bin_high[c][s]  = -1us;
      end
  end

  task automatic compare_round(input int round);
    previous_end = -1us;
    // The copier may still be sending the records of the last full-size frames.
    for (int i = 0; i < 20000 && records_seen.size() < sent.size(); i++) @(negedge clk_core);
    check(records_seen.size() == sent.size() && on_wire.size() == sent.size(),
          $sformatf("round %0d: %0d frames written, %0d records, %0d frames at the pins", round, sent.size(),
                    records_seen.size(), on_wire.size()));
    while (sent.size() > 0 && records_seen.size() > 0 && on_wire.size() > 0) begin
      frame_t      frame;
      record_t     record;
      wire_frame_t pins;
      realtime     estimate;
      realtime     error;
      realtime     idle;
      int          length;
      int          words;
      int          class_index;
      int          spacing;
      bit          same;
      frame  = sent.pop_front();
      record = records_seen.pop_front();
      pins   = on_wire.pop_front();
      length = frame.data.size();
      words  = words_of(frame);

      check(record.kind == 1 && record.length == length,
            $sformatf("record type %0d of %0d bytes for a frame of %0d bytes", record.kind, record.length, length));
      same = !pins.error && pins.data.size() == length + 12;
      for (int i = 0; i < length && same; i++) same = pins.data[8 + i] == frame.data[i];
      check(same, $sformatf("frame of %0d bytes at the pins differs from the %0d bytes written", pins.data.size() - 12, length));

      estimate = 1ns * real'(record.time_ns - (WALL_SECONDS * 1_000_000_000 + WALL_ORIGIN));
      if (inject == "early" && compared == 100) estimate -= 20ns;
      error = estimate - pins.start;

      idle        = pins.start - previous_end;
      spacing     = (previous_end < 0 || idle > 200ns) ? 0 : (idle < 0.5ns) ? 1 : 2;
      class_index = (words < 16) ? 0 : (words == 16) ? 1 : 2;
      previous_end = pins.start + 8ns * (length + 24);

      bin_count[class_index][spacing]++;
      if (error < bin_low[class_index][spacing])  bin_low[class_index][spacing]  = error;
      if (error > bin_high[class_index][spacing]) bin_high[class_index][spacing] = error;
      if (histogram.exists(int'($floor(error / 1ns)))) histogram[int'($floor(error / 1ns))]++;
      else                                            histogram[int'($floor(error / 1ns))] = 1;
      if (error < EARLY_LIMIT || error > LATE_LIMIT) begin
        outside++;
        check(1'b0, $sformatf("round %0d: wire start %0.3f ns off the pins, %0d bytes at lane %0d (%0d words), %0.1f ns idle before it",
                              round, error / 1ns, length, frame.lane, words, idle / 1ns));
      end else passed++;
      compared++;
    end
    sent.delete();
    records_seen.delete();
    on_wire.delete();
  endtask

  // TRAFFIC
  function automatic int random_lane();
    return ($urandom_range(1) == 0) ? 2 : $urandom_range(3);
  endfunction

  // A third are 60 bytes at lane 0, the only frames of fewer than 16 words.
  function automatic frame_t short_frame(input int gap);
    if ($urandom_range(2) == 0) return make_frame(60, 0, gap);
    return make_frame(60 + $urandom_range(4), random_lane(), gap);
  endfunction

  // Back to back frames of 60 to 64 bytes at every lane
  task automatic short_burst(input int count);
    for (int n = 0; n < count; n++) write_frame(short_frame(0));
  endtask

  // Short frames spaced so that each becomes ready near the end of the previous gap
  task automatic short_spaced(input int count);
    for (int n = 0; n < count; n++) write_frame(short_frame($urandom_range(40)));
  endtask

  // Frames on an idle line, every length class
  task automatic lone_frames(input int count);
    for (int n = 0; n < count; n++) begin
      frame_t frame;
      frame = (n % 2 == 0) ? short_frame(0) : make_frame($urandom_range(65, 1514), random_lane(), 0);
      write_frame(frame);
      repeat (wire_cycles(frame.data.size()) + $urandom_range(10, 60)) @(negedge clk_core);
    end
  endtask

  // Mixed lengths, spacing and egress stalls
  task automatic mixed(input int count);
    int previous = 60;
    for (int n = 0; n < count; n++) begin
      frame_t frame;
      int     length;
      int     lane;
      int     gap;
      case ($urandom_range(9))
        0, 1, 2, 3: length = 60 + $urandom_range(4);
        4, 5, 6:    length = $urandom_range(65, 200);
        default:    length = $urandom_range(201, 1514);
      endcase
      lane = (length == 60 && $urandom_range(1) == 0) ? 0 : random_lane();
      case ($urandom_range(2))
        0:       gap = 0;
        1:       gap = $urandom_range(wire_cycles(previous) + 5);
        default: gap = $urandom_range(wire_cycles(previous), wire_cycles(previous) + 300);
      endcase
      frame = make_frame(length, lane, gap);
      if ($urandom_range(2) == 0) begin
        frame.stall_word   = $urandom_range(14);
        frame.stall_cycles = $urandom_range(1, 8);
        frame.late_stalls  = 1'b1;
      end
      write_frame(frame);
      previous = length;
    end
  endtask

  // Full-size and minimum frames in turn, back to back
  task automatic long_short(input int count);
    for (int n = 0; n < count; n++) write_frame(make_frame((n % 2 == 0) ? 1514 : 60, (n % 4 == 1) ? 0 : random_lane(), 0));
  endtask

  // The last words reach the read side a few cycles after the writer is done.
  task automatic drain();
    in_valid = 1'b0;
    repeat (20) @(negedge clk_core);
    wait (!bridge_valid && !in_frame);
    repeat (200) @(negedge clk_core);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";

    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(negedge clk_core);
    arm = 1'b1;
    @(negedge clk_core);
    arm = 1'b0;
    check(armed, "trace not armed");

    for (int round = 0; round < ROUNDS; round++) begin
      if (round > 0) begin
        rst_tx_n = 1'b0;
        tx_shift = PHASE_STEP;
        #100ns;
      end
      repeat (5) @(posedge clk_tx);
      #1 rst_tx_n = 1'b1;
      wait (tx_up);
      @(negedge clk_core);

      short_burst(150);
      drain();
      short_spaced(150);
      drain();
      lone_frames(40);
      mixed(200);
      drain();
      long_short(40);
      drain();
      compare_round(round);
    end

    check(!overflow && dropped == 0, $sformatf("trace dropped %0d frames", dropped));
    check(dropped_frames == 0, $sformatf("bridge dropped %0d frames", dropped_frames));
    for (int c = 0; c < CLASSES; c++)
      for (int s = 0; s < SPACINGS; s++) begin
        check(bin_count[c][s] >= 20, $sformatf("only %0d frames of %s, %s", bin_count[c][s], class_name[c], spacing_name[s]));
        if (bin_count[c][s] > 0)
          $display("%s, %s: %0d frames, %0.3f to %0.3f ns", class_name[c], spacing_name[s], bin_count[c][s],
                   bin_low[c][s] / 1ns, bin_high[c][s] / 1ns);
      end
    foreach (histogram[b]) $display("error %3d to %3d ns: %0d", b, b + 1, histogram[b]);
    $display("%0d frames compared, %0d outside %0.1f to %0.1f ns", compared, outside, EARLY_LIMIT / 1ns, LATE_LIMIT / 1ns);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_wire_start failed");
    $finish;
  end

endmodule
