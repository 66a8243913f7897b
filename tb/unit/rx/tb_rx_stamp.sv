// Testbench for receive and transmit timestamps: stamp, crossing and conversion against the pin time.
module tb_rx_stamp;
  import aoip_pkg::*;

  // CLOCKS
  // The rx clock sweeps from -100 to +100 ppm and back every 100 us. The tx clock runs 5 ppm
  // slow, so its phase against the core clock moves through a whole period.
  logic clk_rx   = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_core = 1'b0;
  real  ppm      = 0.0;

  always #10.0 clk_core = ~clk_core;
  always #4.00002 clk_tx = ~clk_tx;

  initial forever begin
    real phase;
    phase = ($realtime / 1000.0) / 100.0;
    phase = phase - $floor(phase);
    ppm   = (phase < 0.5) ? (-100.0 + 400.0 * phase) : (300.0 - 400.0 * phase);
    #(4.0 * (1.0 + ppm * 1.0e-6)) clk_rx = ~clk_rx;
  end

  // RESETS
  logic rst_rx_n   = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rst_core_n = 1'b0;

  // WALLCLOCK
  // The value loaded at a core edge is the time of that edge. The second boundary falls
  // 40 us into the run.
  localparam longint BASE_NS = 64'd7_000_000_000 - 64'd40_000;
  logic [47:0] wc_seconds = '0;
  logic [29:0] wc_nanoseconds = '0;

  always @(posedge clk_core) begin
    longint now_ns;
    now_ns = BASE_NS + longint'($floor($realtime));
    wc_seconds     <= 48'(now_ns / 1000000000);
    wc_nanoseconds <= 30'(now_ns % 1000000000);
  end

  // RECEIVE CHAIN
  logic [7:0]  rx_data = '0;
  logic        rx_dv   = 1'b0;
  logic        rx_er   = 1'b0;
  logic [23:0] rx_count;
  logic        mac_valid;
  logic        mac_ready;
  rx_word_t    mac_word;
  logic        mac_up;
  logic        mac_dropped;
  logic        out_valid;
  rx_word_t    out_word;
  logic        out_abort;
  logic        rx_up;
  logic [23:0] rx_stamp_now;
  logic [15:0] frames_cut;
  logic [15:0] frames_overflow;
  logic        event_good, event_fcs, event_runt, event_oversize, event_rx_er, event_cut;
  logic [3:0]  event_overflow;
  logic [5:0]  event_reset_drops;
  logic [3:0]  event_down_drops;

  mac_rx mac (
    .clk_rx, .rst_rx_n, .rx_data, .rx_dv, .rx_er, .count(rx_count),
    .out_valid(mac_valid), .out_ready(mac_ready), .out_word(mac_word), .out_up(mac_up), .dropped(mac_dropped)
  );

  rx_bridge bridge (
    .clk_rx, .rst_rx_n, .in_valid(mac_valid), .in_ready(mac_ready), .in_word(mac_word), .in_up(mac_up),
    .in_dropped(mac_dropped), .count(rx_count), .clk_core, .rst_core_n, .out_valid, .out_ready(1'b1), .out_word, .out_abort, .rx_up,
    .stamp_now(rx_stamp_now), .frames_cut, .frames_overflow, .event_good, .event_fcs, .event_runt,
    .event_oversize, .event_rx_er, .event_cut, .event_overflow, .event_reset_drops, .event_down_drops
  );

  // A receive stamp is converted in the cycle its status word is read.
  logic        rx_request;
  logic        rx_time_valid;
  logic [47:0] rx_time_seconds;
  logic [29:0] rx_time_nanoseconds;

  assign rx_request = out_valid && out_word.kind == RX_STATUS;

  port_time rx_time (
    .clk(clk_core), .rst_n(rst_core_n), .wc_seconds, .wc_nanoseconds, .stamp_now(rx_stamp_now),
    .offset_ns(16'd52), .in_valid(rx_request), .in_stamp(out_word.data[23:0]),
    .out_valid(rx_time_valid), .out_seconds(rx_time_seconds), .out_nanoseconds(rx_time_nanoseconds)
  );

  // TRANSMIT CHAIN
  logic        sfd = 1'b0;
  logic        tx_sfd_valid;
  logic [23:0] tx_sfd_stamp;
  logic [23:0] tx_stamp_now;
  logic        tx_stamp_up;
  logic        tx_time_valid;
  logic [47:0] tx_time_seconds;
  logic [29:0] tx_time_nanoseconds;

  tx_stamp stamper (.*);

  port_time tx_time (
    .clk(clk_core), .rst_n(rst_core_n), .wc_seconds, .wc_nanoseconds, .stamp_now(tx_stamp_now),
    .offset_ns(16'd18), .in_valid(tx_sfd_valid), .in_stamp(tx_sfd_stamp),
    .out_valid(tx_time_valid), .out_seconds(tx_time_seconds), .out_nanoseconds(tx_time_nanoseconds)
  );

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

  // CRC-32
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // RECEIVE DRIVER
  // Good frames of 64 to 1518 bytes with a random gap. The pin time of the timestamp point is
  // the edge that loads the first byte after the SFD into the rgmii_rx register, less 16 ns
  // (the low nibble is sampled one edge earlier, see the specification's default offsets),
  // which is the SFD's own load edge less 8 ns.
  realtime rx_truth[$];
  bit      rx_enable = 1;
  int      rx_frames_sent = 0;

  logic [7:0] rx_bytes[$];
  int         rx_gap = 0;
  int         rx_sfd_left = -1;        // bytes left when the SFD is driven

  always @(posedge clk_rx) begin
    if (rx_bytes.size() > 0) begin
      rx_dv   <= 1'b1;
      rx_data <= rx_bytes[0];
      if (rx_bytes.size() == rx_sfd_left)
        rx_truth.push_back($realtime - (inject == "rx_offset" ? 16.0 : 8.0));
      void'(rx_bytes.pop_front());
      if (rx_bytes.size() == 0) begin
        rx_frames_sent++;
        rx_gap = $urandom_range(12, 200);
      end
    end else begin
      rx_dv <= 1'b0;
      if (rx_gap > 0) begin
        rx_gap--;
      end else if (rx_enable && rst_rx_n && mac_up) begin
        logic [31:0] crc;
        logic [7:0]  data[$];
        int          body;
        body = $urandom_range(0, 3) == 0 ? $urandom_range(1000, 1518) : $urandom_range(64, 300);
        crc  = 32'hFFFFFFFF;
        data = '{};
        for (int i = 0; i < body - 4; i++) begin
          data.push_back(8'($urandom));
          crc = crc_step(crc, data[i]);
        end
        crc = ~crc;
        for (int i = 0; i < 4; i++) data.push_back(crc[8*i +: 8]);
        for (int i = 0; i < 7; i++) rx_bytes.push_back(8'h55);
        rx_bytes.push_back(8'hD5);
        foreach (data[i]) rx_bytes.push_back(data[i]);
        rx_sfd_left = data.size() + 1;
      end
    end
  end

  // RECEIVE CHECK
  // Within -5 ns and +4 ns of the pin time, widened by 100 ppm of the time from SFD to request.
  realtime rx_request_time[$];
  int      rx_checked = 0;
  real     rx_error_min = 1.0e9;
  real     rx_error_max = -1.0e9;

  always @(posedge clk_core) begin
    if (rst_core_n && rx_request) rx_request_time.push_back($realtime);
    if (rst_core_n && out_valid && out_word.kind == RX_STATUS)
      check(out_word.data[31:24] == 8'h00, $sformatf("status flags %02h on a good frame", out_word.data[31:24]));
    if (rst_core_n && rx_time_valid) begin
      if (rx_truth.size() == 0 || rx_request_time.size() == 0) begin
        check(0, "receive time without a frame");
      end else begin
        realtime truth;
        realtime requested;
        real     measured;
        real     error;
        real     drift;
        truth     = rx_truth.pop_front();
        requested = rx_request_time.pop_front();
        measured  = real'(longint'(rx_time_seconds) * 1000000000 + longint'(rx_time_nanoseconds) - BASE_NS);
        error     = measured - truth;
        drift     = 1.0e-4 * (requested - truth);
        rx_error_min = (error < rx_error_min) ? error : rx_error_min;
        rx_error_max = (error > rx_error_max) ? error : rx_error_max;
        check(error >= -5.0 - drift && error <= 4.0 + drift,
              $sformatf("receive time off by %0.3f ns (allowed -%0.3f to +%0.3f)", error, 5.0 + drift, 4.0 + drift));
        rx_checked++;
      end
    end
  end

  // TRANSMIT DRIVER
  // sfd pulses at least 84 cycles apart. The stamp edge is the one that starts the sfd cycle,
  // and the pin edge comes 26 ns after it.
  realtime tx_truth[$];
  bit      tx_enable = 1;
  int      tx_sent = 0;

  int      tx_gap = 0;

  always @(posedge clk_tx) begin
    sfd <= 1'b0;
    if (tx_gap > 0) begin
      tx_gap--;
    end else if (tx_enable && rst_tx_n && tx_stamp_up) begin
      sfd <= 1'b1;
      tx_truth.push_back($realtime + (inject == "tx_offset" ? 34.0 : 26.0));
      tx_sent++;
      tx_gap = $urandom_range(84, 400);
    end
  end

  int  tx_checked = 0;
  real tx_error_min = 1.0e9;
  real tx_error_max = -1.0e9;
  realtime tx_request_time[$];

  always @(posedge clk_core) begin
    if (rst_core_n && tx_sfd_valid) tx_request_time.push_back($realtime);
    if (rst_core_n && tx_time_valid) begin
      if (tx_truth.size() == 0 || tx_request_time.size() == 0) begin
        check(0, "transmit time without an sfd");
      end else begin
        realtime truth;
        realtime requested;
        real     measured;
        real     error;
        real     drift;
        truth     = tx_truth.pop_front();
        requested = tx_request_time.pop_front();
        measured  = real'(longint'(tx_time_seconds) * 1000000000 + longint'(tx_time_nanoseconds) - BASE_NS);
        error     = measured - truth;
        drift     = 1.0e-5 * (requested - truth);
        tx_error_min = (error < tx_error_min) ? error : tx_error_min;
        tx_error_max = (error > tx_error_max) ? error : tx_error_max;
        check(error >= -5.0 - drift && error <= 4.0 + drift,
              $sformatf("transmit time off by %0.3f ns (allowed -%0.3f to +%0.3f)", error, 5.0 + drift, 4.0 + drift));
        tx_checked++;
      end
    end
  end



  // SEQUENCE
  // Resets of each domain between frames: the counters restart and the conversions stay right.
  task automatic quiet;
    rx_enable = 0;
    tx_enable = 0;
    #20us;
    check(rx_truth.size() == 0, $sformatf("%0d frames without a receive time", rx_truth.size()));
    check(tx_truth.size() == 0, $sformatf("%0d sfd pulses without a transmit time", tx_truth.size()));
  endtask

  task automatic resume;
    rx_enable = 1;
    tx_enable = 1;
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    #100.3;
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_core_n = 1'b1;
    wait (rx_up && tx_stamp_up);

    #250us;
    quiet();

    // rx reset
    // Each release comes 1 ns after the own clock edge, because Verilator lets a nonblocking
    // assignment made at the edge reach the design at that same edge.
    #0.31 rst_rx_n = 1'b0;
    #200 @(posedge clk_rx) #1 rst_rx_n = 1'b1;
    wait (rx_up);
    resume();
    #60us;
    quiet();

    // tx reset
    #0.31 rst_tx_n = 1'b0;
    #200 @(posedge clk_tx) #1 rst_tx_n = 1'b1;
    wait (tx_stamp_up);
    resume();
    #60us;
    quiet();

    // core reset
    #0.31 rst_core_n = 1'b0;
    rx_request_time = '{};
    tx_request_time = '{};
    #200 @(posedge clk_core) #1 rst_core_n = 1'b1;
    wait (rx_up && tx_stamp_up);
    resume();
    #60us;
    quiet();

    check(rx_checked >= 100 && tx_checked >= 200, $sformatf("only %0d receive and %0d transmit times", rx_checked, tx_checked));
    $display("%0d receive times, error %0.3f to %0.3f ns; %0d transmit times, error %0.3f to %0.3f ns",
             rx_checked, rx_error_min, rx_error_max, tx_checked, tx_error_min, tx_error_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
