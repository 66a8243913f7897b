// Testbench for the RGMII receive front end: DDR capture and in-band link status.
module tb_rgmii_rx;

  // CLOCKS
  logic clk_rx   = 1'b0;
  logic clk_core = 1'b0;

  always #4.0004 clk_rx   = ~clk_rx;
  always #10.0   clk_core = ~clk_core;

  // DUT
  logic       rst_rx_n   = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [3:0] rgmii_rxd  = '0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [7:0] rx_data;
  logic       rx_dv;
  logic       rx_er;
  logic       link_up;
  logic [1:0] speed;
  logic       full_duplex;

  rgmii_rx dut (.*);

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

  // PHY MODEL
  // One byte per RXC period, data centred between the edges as with the PHY's own delay.
  // The low nibble and RX_DV are taken at the rising edge, the high nibble and
  // RX_DV xor RX_ER at the falling edge that follows.
  task automatic send(input logic [7:0] value, input logic dv, input logic er);
    @(negedge clk_rx);
    #2ns;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge clk_rx);
    #2ns;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  // Link, speed and duplex between frames
  task automatic status(input logic link, input logic [1:0] rate, input logic duplex, input int bytes);
    repeat (bytes) send({4'h0, duplex, rate, link}, 1'b0, 1'b0);
  endtask

  // CAPTURED STREAM
  logic [7:0] sent[$];
  int         bytes_seen = 0;

  always @(posedge clk_rx) begin
    if (rx_dv && !rx_er) begin
      logic [7:0] want;
      check(sent.size() > 0, "byte received that was not sent");
      if (sent.size() > 0) begin
        want = sent.pop_front();
        check(rx_data == want, $sformatf("byte %02x received, %02x sent", rx_data, want));
        bytes_seen++;
      end
    end
  end

  task automatic wait_status(input logic link, input logic [1:0] rate, input logic duplex, input string what);
    realtime start;
    start = $realtime;
    while (!(link_up == link && (!link || (speed == rate && full_duplex == duplex))) && $realtime - start < 2us) #10ns;
    check(link_up == link && (!link || (speed == rate && full_duplex == duplex)),
          $sformatf("%s: link %0d speed %0d duplex %0d", what, link_up, speed, full_duplex));
  endtask

  // SEQUENCE
  initial begin
    logic [1:0] rate;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    rate = (inject == "status") ? 2'd1 : 2'd2;

    #100ns;
    rst_core_n = 1'b1;
    // Resets are released 1 ns after the edge, because Verilator lets a nonblocking assignment
    // made at the edge reach the design at that same edge.
    @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;

    // Link up at 1000 Mb/s, full duplex
    status(1'b1, 2'd2, 1'b1, 100);
    wait_status(1'b1, rate, 1'b1, "link up");

    // Frames between status bytes: the data is captured and the status is kept
    for (int frame = 0; frame < 20; frame++) begin
      int length;
      length = $urandom_range(64, 300);
      for (int i = 0; i < length; i++) begin
        logic [7:0] value;
        value = 8'($urandom);
        if (i == 0 || i == 1) value = 8'h00;      // a zero byte looks like link down if taken as status
        sent.push_back(value);
        send(value, 1'b1, 1'b0);
      end
      status(1'b1, 2'd2, 1'b1, 12);
      check(link_up && speed == 2'd2 && full_duplex, "status changed by frame data");
    end
    check(sent.size() == 0 && bytes_seen > 20 * 64, $sformatf("%0d bytes captured, %0d left", bytes_seen, sent.size()));

    // A single odd status byte is not taken
    send(8'h00, 1'b0, 1'b0);
    status(1'b1, 2'd2, 1'b1, 100);
    check(link_up, "link dropped on a single status byte");

    // Carrier extension (RX_ER without RX_DV) is not status
    repeat (20) send(8'h00, 1'b0, 1'b1);
    check(link_up, "link dropped on carrier extension");

    // Link down, then up at 100 Mb/s half duplex
    status(1'b0, 2'd2, 1'b1, 100);
    wait_status(1'b0, 2'd0, 1'b0, "link down");
    status(1'b1, 2'd1, 1'b0, 100);
    wait_status(1'b1, 2'd1, 1'b0, "link up at 100 Mb/s");

    // rx reset: link falls at once and comes back with the next status
    status(1'b1, 2'd2, 1'b1, 100);
    rst_rx_n = 1'b0;
    #200ns;
    check(!link_up, "link up held through an rx reset");
    @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
    status(1'b1, 2'd2, 1'b1, 100);
    wait_status(1'b1, 2'd2, 1'b1, "link after an rx reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_rgmii_rx failed");
    $finish;
  end

endmodule
