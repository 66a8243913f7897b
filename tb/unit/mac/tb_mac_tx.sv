// Testbench for the transmit bridge, MAC and RGMII output against an RGMII receiver model.
module tb_mac_tx;
  import aoip_pkg::*;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_tx90;

  always #10.0037 clk_core = ~clk_core;
  always #4.0     clk_tx   = ~clk_tx;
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

  // REFERENCE CRC
  // Table-driven, unlike the bit-serial RTL.
  int unsigned crc_table [256];

  initial begin
    for (int n = 0; n < 256; n++) begin
      int unsigned c;
      c = n;
      for (int k = 0; k < 8; k++) c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
      crc_table[n] = c;
    end
  end

  function automatic int unsigned frame_crc(input byte unsigned bytes[$]);
    int unsigned c;
    c = 32'hFFFF_FFFF;
    foreach (bytes[i]) c = crc_table[(c ^ bytes[i]) & 8'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  // WRITER
  // Frames as the egress writes them: the first byte in lane sop_lane of the first word,
  // one word per cycle without a pause inside a frame unless a stall is asked for. Words
  // change at the falling edge, and in_ready seen there holds up to the rising edge.
  typedef byte unsigned frame_t[$];

  frame_t expected[$];                  // frames in the order sent
  bit     expected_bad[$];              // frame will be cut, any outcome but a good FCS is fine
  int     frames_written = 0;

  task automatic write_frame(input int length, input int sop_lane, input int stall_after, input bit cut);
    frame_t frame;
    int     words;
    int     position;
    for (int i = 0; i < length; i++) frame.push_back(byte'($urandom));
    expected.push_back(frame);
    expected_bad.push_back(cut);
    frames_written++;

    words    = (sop_lane + length + 3) / 4;
    position = -sop_lane;
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      data = '0;
      for (int k = 0; k < 4; k++) begin
        if (position >= 0 && position < length) data[31 - 8 * k -: 8] = frame[position];
        position++;
      end
      in_word.data = data;
      in_word.sop  = (w == 0);
      in_word.eop  = (w == words - 1);
      in_word.lane = (w == 0) ? 2'(sop_lane) : 2'((sop_lane + length - 1) % 4);
      in_valid     = 1'b1;
      forever begin
        bit ready_seen;
        ready_seen = in_ready;
        @(negedge clk_core);
        if (ready_seen) break;
      end
      if (w == stall_after) begin
        in_valid = 1'b0;
        repeat (200) @(negedge clk_core);
      end
    end
    in_valid = 1'b0;
  endtask

  // RGMII RECEIVER MODEL
  // Takes TXD and TX_CTL at both TXC edges and checks the data is stable a quarter period
  // (less 0.4 ns) around each edge.
  localparam realtime MARGIN = 1.6ns;

  realtime last_data_change = 0;
  realtime last_txc_edge    = 0;
  realtime last_txc_rise    = 0;
  logic [3:0] low_nibble;
  logic       tx_en_rise;
  int         txc_rises = 0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if ($realtime > 1us) check($realtime - last_txc_edge >= MARGIN,
        $sformatf("TXD changed %0.2f ns after a TXC edge", ($realtime - last_txc_edge) / 1ns));
    last_data_change = $realtime;
  end

  always @(rgmii_txc) begin
    if ($realtime > 1us) check($realtime - last_data_change >= MARGIN,
        $sformatf("TXC edge %0.2f ns after a TXD change", ($realtime - last_data_change) / 1ns));
    last_txc_edge = $realtime;
  end

  // Byte stream
  byte unsigned received[$];
  bit      in_frame = 0;
  bit      error_seen = 0;
  int      idle_count = 100;
  int      frames_good = 0;
  int      frames_cut = 0;
  int      min_gap = 1000;
  int      flipped = 0;

  always @(posedge rgmii_txc) begin
    if ($realtime > 1us && txc_rises > 0)
      check($realtime - last_txc_rise > 7.99ns && $realtime - last_txc_rise < 8.01ns, "TXC period is not 8 ns");
    last_txc_rise = $realtime;
    txc_rises++;
    low_nibble = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    logic       tx_er;
    value = {rgmii_txd, low_nibble};
    tx_er = tx_en_rise ^ rgmii_tx_ctl;
    if (inject == "txd" && tx_en_rise && received.size() == 40 && flipped == 0) begin
      value ^= 8'h10;
      flipped++;
    end

    if (tx_en_rise) begin
      if (!in_frame) begin
        in_frame   = 1;
        error_seen = 0;
        received.delete();
        if (idle_count < min_gap) min_gap = idle_count;
        check(idle_count >= 12, $sformatf("gap of %0d bytes before a frame", idle_count));
      end
      if (tx_er) error_seen = 1;
      received.push_back(value);
    end else begin
      if (in_frame) finish_frame();
      in_frame = 0;
      if (idle_count < 1000) idle_count++;
    end
    if (tx_en_rise) idle_count = 0;
  end

  task automatic finish_frame;
    frame_t     want;
    bit         cut;
    bit         preamble_ok;
    frame_t     body;
    int unsigned fcs;
    int unsigned crc;

    check(expected.size() > 0, "frame on the wire that was never written");
    if (expected.size() == 0) return;
    want = expected.pop_front();
    cut  = expected_bad.pop_front();

    preamble_ok = received.size() >= 8;
    for (int i = 0; i < 7 && preamble_ok; i++) preamble_ok = (received[i] == 8'h55);
    if (preamble_ok) preamble_ok = (received[7] == 8'hD5);

    body = received[8:$];
    crc  = 0;
    fcs  = 0;
    if (body.size() >= 4) begin
      fcs = {body[body.size() - 1], body[body.size() - 2], body[body.size() - 3], body[body.size() - 4]};
      repeat (4) void'(body.pop_back());
      crc = frame_crc(body);
    end

    if (inject == "expected" && frames_good == 10) want[20] ^= 8'h01;

    if (cut) begin
      // A cut frame must not pass as good at the far end.
      check(error_seen || crc != fcs || body.size() != want.size(), "cut frame arrived with a good FCS");
      frames_cut++;
    end else begin
      check(preamble_ok, "preamble or SFD wrong");
      check(!error_seen, "TX_ER during a frame");
      check(body.size() == want.size(), $sformatf("frame of %0d bytes, %0d expected", body.size(), want.size()));
      check(body == want, "frame bytes differ");
      check(crc == fcs, $sformatf("FCS %08x, %08x expected", fcs, crc));
      frames_good++;
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";

    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    repeat (3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (5) @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;
    wait (tx_up);
    @(negedge clk_core);

    // Lengths from the minimum to a full frame, audio lane and every other lane, back to back
    for (int n = 0; n < 300; n++) begin
      int length;
      length = (n < 20) ? 60 + n : ((n % 10 == 0) ? 1514 : $urandom_range(60, 1514));
      write_frame(length, (n % 3 == 0) ? $urandom_range(0, 3) : 2, -1, 0);
      if ($urandom_range(0, 4) == 0) repeat ($urandom_range(1, 300)) @(negedge clk_core);
    end

    // Stall inside a frame after the start: the MAC sends an error and drops the rest
    write_frame(400, 2, 30, 1);
    for (int n = 0; n < 5; n++) write_frame($urandom_range(60, 300), 2, -1, 0);

    // tx reset while a long frame is on the wire: the frame is cut, later frames are whole
    fork
      write_frame(1514, 2, -1, 1);
      begin
        #6us;
        rst_tx_n = 1'b0;
        #100ns;
        @(posedge clk_tx);
        #1 rst_tx_n = 1'b1;
      end
    join
    wait (tx_up);
    @(negedge clk_core);
    for (int n = 0; n < 20; n++) write_frame($urandom_range(60, 1514), 2, -1, 0);

    #40us;
    check(expected.size() == 0, $sformatf("%0d frames never arrived", expected.size()));
    check(frames_good == frames_written - 2, $sformatf("%0d good frames of %0d", frames_good, frames_written - 2));
    check(min_gap == 12, $sformatf("smallest gap %0d bytes, 12 expected back to back", min_gap));
    $display("frames good %0d, cut %0d, smallest gap %0d bytes", frames_good, frames_cut, min_gap);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mac_tx failed");
    $finish;
  end

endmodule
