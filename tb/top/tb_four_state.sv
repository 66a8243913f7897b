`timescale 1ps/1ps
module tb_four_state;

  localparam longint Microsecond = 1000000;
  localparam real    AudioHalf   = 1.0e12 / 24.576e6 / 2.0;
  localparam longint RunLimit    = 600 * Microsecond;

  // REGISTERS
  localparam logic [15:0] RegId          = 16'h0000;
  localparam logic [15:0] RegStatus      = 16'h0003;
  localparam logic [15:0] RegIrqStatus   = 16'h0004;
  localparam logic [15:0] RegIrqEnable   = 16'h0005;
  localparam logic [15:0] RegPortBase    = 16'h0300;
  localparam logic [15:0] RegFlowCommit  = 16'h0500;
  localparam logic [15:0] RegFlowStatus  = 16'h0501;
  localparam logic [15:0] RegFlowShadow  = 16'h1000;
  localparam logic [15:0] RegHostTxSend  = 16'h0800;
  localparam logic [15:0] RegHostQueued  = 16'h0803;
  localparam logic [15:0] RegHostRxState = 16'h0810;
  localparam logic [15:0] RegHostRxFrame = 16'h0811;
  localparam logic [15:0] RegHostRxPop   = 16'h0816;
  localparam logic [15:0] RegMdioCommand = 16'h0900;
  localparam logic [15:0] RegMdioStatus  = 16'h0901;
  localparam logic [15:0] RegStaging     = 16'h0C00;
  localparam logic [15:0] RegRxWindow    = 16'h0E00;

  localparam logic [31:0] ChipId      = 32'h414F_4950;
  localparam logic [31:0] StatusUp    = 32'h0000_01FF;
  localparam int          HostLength  = 60;   // bytes of the host frame, without FCS
  localparam int          ProbeLength = 68;   // bytes of the frame for the host, with FCS

  // PINS
  logic        clk_25m = 1'b0;
  logic        reset_n = 1'b0;
  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii0_rxc, rgmii0_rx_ctl;
  wire  [3:0]  rgmii0_txd, rgmii0_rxd;
  wire         rgmii1_txc, rgmii1_tx_ctl, rgmii1_rxc, rgmii1_rx_ctl;
  wire  [3:0]  rgmii1_txd, rgmii1_rxd;
  wire         phy0_mdc, phy0_mdio, phy0_reset_n;
  wire         phy1_mdc, phy1_mdio, phy1_reset_n;
  wire  [31:0] tdm_sdin;
  wire  [3:0]  tdm_bclk, tdm_fs;
  logic        audio_clk = 1'b0;
  logic        jc_lock   = 1'b0;
  wire         ref_48k;
  wire         hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire  [7:0]  hr_dq;
  wire         spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, pps;

  aoip_top dut (
    .clk_25m, .reset_n,
    .rgmii0_txc, .rgmii0_txd, .rgmii0_tx_ctl, .rgmii0_rxc, .rgmii0_rxd, .rgmii0_rx_ctl,
    .phy0_mdc, .phy0_mdio, .phy0_reset_n,
    .rgmii1_txc, .rgmii1_txd, .rgmii1_tx_ctl, .rgmii1_rxc, .rgmii1_rxd, .rgmii1_rx_ctl,
    .phy1_mdc, .phy1_mdio, .phy1_reset_n,
    .tdm_sdin, .tdm_bclk, .tdm_fs, .audio_clk, .jc_lock, .ref_48k,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .pps
  );

  // BOARD MODELS
  always #20000 clk_25m = ~clk_25m;

  // The jitter cleaner runs free at the nominal rate, which the NCO matches to a few parts in 1e12.
  real audio_edge = 0.0;

  initial forever begin
    audio_edge = audio_edge + AudioHalf;
    #(audio_edge - $realtime);
    audio_clk = ~audio_clk;
  end

  initial #(50 * Microsecond) jc_lock = 1'b1;

  pullup (phy0_mdio);
  pullup (phy1_mdio);

  four_state_phy #(.PORT(0), .RX_PPM(50.0)) phy0 (
    .txc(rgmii0_txc), .txd(rgmii0_txd), .tx_ctl(rgmii0_tx_ctl),
    .rxc(rgmii0_rxc), .rxd(rgmii0_rxd), .rx_ctl(rgmii0_rx_ctl)
  );

  four_state_phy #(.PORT(1), .RX_PPM(-50.0)) phy1 (
    .txc(rgmii1_txc), .txd(rgmii1_txd), .tx_ctl(rgmii1_tx_ctl),
    .rxc(rgmii1_rxc), .rxd(rgmii1_rxd), .rx_ctl(rgmii1_rx_ctl)
  );

  four_state_codec codec (.bclk(tdm_bclk), .sdin(tdm_sdin));

  four_state_spi spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // With +four_state_hram_reset_glitch the HyperRAM sees RESET# low for 100 ns, 2 us after checking
  // starts, as a bad input for its tRP and tVCS checks. The chip's own pin is left alone.
  logic hram_reset_glitch = 1'b0;
  wire  hram_reset_n      = hram_reset_glitch ? 1'b0 : hr_reset_n;

  hyperram_model hram (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hram_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  // RESET END
  // Checking starts once every domain reset has been released.
  wire clk_core = dut.\u_clock_reset.clk_core ;
  wire domains_up = dut.\u_clock_reset.rst_host_n  & dut.\u_clock_reset.rst_core_n  & dut.\u_clock_reset.rst_audio_n
                  & dut.\u_clock_reset.rst_tx0_n   & dut.\u_clock_reset.rst_tx1_n   & dut.\u_clock_reset.rst_rx0_n
                  & dut.\u_clock_reset.rst_rx1_n   & dut.\u_clock_reset.rst_hram_n ;

  bit     checking    = 0;
  longint core_cycles = 0;
  int     errors      = 0;
  string  stage       = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0t ps tb_four_state: FAIL %s", $time, message);
  endtask

  task automatic note(input string message);
    $display("%0t ps tb_four_state: %s", $time, message);
  endtask

  // The HyperRAM model's errors count from here, because its CK# check fires on the unknown levels
  // before reset.
  int hram_errors_before = 0;

  always @(posedge clk_core)
    if (!checking && domains_up === 1'b1 && reset_n) begin
      checking = 1;
      hram_errors_before = hram.errors;
      note("every domain reset released, checking starts");
    end

  initial
    if ($test$plusargs("four_state_hram_reset_glitch")) begin
      wait (checking);
      #(2 * Microsecond);
      note("HyperRAM RESET# pulled low for 100 ns");
      hram_reset_glitch = 1'b1;
      #100000;
      hram_reset_glitch = 1'b0;
    end

  // UNKNOWN VALUES
  // Each watched signal keeps the time of its first unknown value and the count of samples that
  // were unknown. The signals between units are listed by the build from the design's own nets, as
  // internal_values, internal_name and InternalSignals.
  localparam int Pins = 26;

`include "four_state_internal.svh"

  localparam int Watched = Pins + InternalSignals;

  longint first_unknown [Watched];
  longint unknown_samples [Watched];

  initial
    for (int n = 0; n < Watched; n++) begin
      first_unknown[n]   = -1;
      unknown_samples[n] = 0;
    end

  // OUTPUT PINS
  // TXD is data and RGMII gives it no meaning while TX_CTL is low, so it is checked only while TX_CTL
  // is high. HR_DQ and HR_RWDS are released to the HyperRAM between and inside transactions, so they
  // are checked only while the chip drives them, and their enables are checked always. MDIO is
  // released to the board's pull-up and is checked as the level on the wire.
  wire hr_dq_oe   = dut.\u_core.hr_dq_oe ;
  wire hr_rwds_oe = dut.\u_core.hr_rwds_oe ;

  wire [Pins-1:0] pin_values = {
    hr_rwds_oe, hr_dq_oe, pps, irq_n, spi_miso,
    hr_dq_oe === 1'b1 ? ^hr_dq : 1'b0, hr_rwds_oe === 1'b1 ? hr_rwds : 1'b0,
    hr_reset_n, hr_cs_n, hr_ck_n, hr_ck, ref_48k, ^tdm_fs, ^tdm_bclk,
    phy1_reset_n, phy1_mdio, phy1_mdc, phy0_reset_n, phy0_mdio, phy0_mdc,
    rgmii1_tx_ctl === 1'b1 ? ^rgmii1_txd : 1'b0, rgmii1_tx_ctl, rgmii1_txc,
    rgmii0_tx_ctl === 1'b1 ? ^rgmii0_txd : 1'b0, rgmii0_tx_ctl, rgmii0_txc
  };

  function automatic string watched_name(input int n);
    case (n)
      0:  return "rgmii0_txc";
      1:  return "rgmii0_tx_ctl";
      2:  return "rgmii0_txd";
      3:  return "rgmii1_txc";
      4:  return "rgmii1_tx_ctl";
      5:  return "rgmii1_txd";
      6:  return "phy0_mdc";
      7:  return "phy0_mdio";
      8:  return "phy0_reset_n";
      9:  return "phy1_mdc";
      10: return "phy1_mdio";
      11: return "phy1_reset_n";
      12: return "tdm_bclk";
      13: return "tdm_fs";
      14: return "ref_48k";
      15: return "hr_ck";
      16: return "hr_ck_n";
      17: return "hr_cs_n";
      18: return "hr_reset_n";
      19: return "hr_rwds";
      20: return "hr_dq";
      21: return "spi_miso";
      22: return "irq_n";
      23: return "pps";
      24: return "hr_dq_oe";
      25: return "hr_rwds_oe";
      default: return internal_name(n - Pins);
    endcase
  endfunction

  task automatic record_unknown(input int index, input logic value);
    unknown_samples[index]++;
    if (first_unknown[index] < 0) begin
      first_unknown[index] = $time;
      fail($sformatf("%s is %s after reset", watched_name(index), value === 1'bz ? "Z" : "X"));
    end
  endtask

  task automatic check_pins();
    if (checking && ^pin_values === 1'bx)
      for (int n = 0; n < Pins; n++)
        if (pin_values[n] !== 1'b0 && pin_values[n] !== 1'b1)
          record_unknown(n, pin_values[n]);
  endtask

  task automatic check_internal();
    if (checking && ^internal_values === 1'bx)
      for (int n = 0; n < InternalSignals; n++)
        if (internal_values[n] !== 1'b0 && internal_values[n] !== 1'b1)
          record_unknown(Pins + n, internal_values[n]);
  endtask

  // Pins 1 ns after every edge of the transmit and HyperRAM clocks, when the DDR outputs and their
  // clocks are stable. The signals between units in the low half of every core cycle.
  wire clk_tx   = dut.\u_clock_reset.clk_tx ;
  wire clk_hram = dut.\u_clock_reset.clk_hram ;

  always @(clk_tx)
    #1000 check_pins();

  always @(clk_hram)
    #1000 check_pins();

  always @(negedge clk_core) begin
    if (checking)
      core_cycles++;
    check_internal();
  end

  // The HyperRAM model keeps the last CK level unknown until it sees a change between known levels,
  // which cannot happen when CK starts unknown, so it is given the first known level.
  always @(hr_ck)
    if (hram.ck_before === 1'bx && (hr_ck === 1'b0 || hr_ck === 1'b1))
      hram.ck_before = hr_ck;

  // SPI ACCESS
  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    spi.read(address, 1);
    value = spi.words[0];
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    spi.words[0] = value;
    spi.write(address, 1);
  endtask

  task automatic wait_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int attempts, input string name);
    logic [31:0] value;
    for (int attempt = 0; ; attempt++) begin
      read_word(address, value);
      if ((value & mask) === expected)
        return;
      if (attempt == attempts) begin
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
        finish_run();
      end
      #(5 * Microsecond);
    end
  endtask

  // FLOWS
  // Two flows of six samples on each port, eight and two channels, at offsets 0 and 3, untagged. Every
  // shadow word is written, FLOW_VLAN included, because the shadow RAM holds no reset value.
  task automatic write_flow(input int flow, input int channels, input int offset);
    int port;
    port = flow / 128;
    spi.words[0] = {2'b0, 6'(offset), 4'b0, 4'(channels), 2'b0, 6'd6, 6'b0, 1'(port), 1'b1};
    spi.words[1] = {8'd0, 8'd16, 2'b0, 6'd46, 1'b0, 7'd97};
    spi.words[2] = 32'(flow * 1021 % 65536);
    spi.words[3] = {8'(flow + 3), 8'(flow + 2), 8'(flow + 1), 8'(flow)};
    spi.words[4] = {8'(flow + 7), 8'(flow + 6), 8'(flow + 5), 8'(flow + 4)};
    spi.words[5] = 32'h0000_0100;
    spi.words[6] = 32'h5E40_0000 | (port << 8) | (flow % 128);
    spi.words[7] = 32'hEF40_0000 | (port << 8) | (flow % 128);
    spi.words[8] = {16'd5004, 16'd5004};
    spi.words[9] = 32'h4D41_0000 + flow;
    spi.words[10] = 32'h0000_0000;
    spi.write(RegFlowShadow + 16'(16 * flow), 11);
  endtask

  // HOST FRAME
  // Sent on port 1's host queue, from the source address the PHY model looks for.
  task automatic send_host_frame();
    for (int w = 0; w < HostLength / 4; w++)
      spi.words[w] = w == 0 ? 32'hFFFF_FFFF : w == 1 ? 32'hFFFF_0248 : w == 2 ? 32'h5354_0101
                   : w == 3 ? 32'h88B7_0000 : 32'(w * 32'h0101_0101);
    spi.write(RegStaging, HostLength / 4);
    write_word(RegHostTxSend, 32'h0000_7000 | (8'h5A << 16) | HostLength);
  endtask

  // FRAME FOR THE HOST
  // Port 0's PHY sends a frame to port 0's own address. The host waits for it in the window, checks
  // its length and first word, and pops it.
  task automatic receive_host_frame();
    logic [31:0] value;
    wait_register(RegHostRxState, 32'h1, 32'h1, 40, "HOST_RX_STATUS");
    read_word(RegHostRxFrame, value);
    if (value[10:0] !== 11'(ProbeLength - 4) || value[16] !== 1'b0)
      fail($sformatf("HOST_RX_FRAME reads %08h, %0d bytes from port 0 expected", value, ProbeLength - 4));
    read_word(RegRxWindow, value);
    if (value !== 32'h0200_0000)
      fail($sformatf("first word of the receive window reads %08h", value));
    write_word(RegHostRxPop, 32'h1);
  endtask

  // END OF RUN
  task automatic finish_run();
    int unknown_signals;
    int other_errors;
    int hram_errors;
    unknown_signals = 0;
    for (int n = 0; n < Watched; n++)
      if (first_unknown[n] >= 0) begin
        unknown_signals++;
        $display("tb_four_state: %s unknown from %0d ps in %0d samples", watched_name(n), first_unknown[n],
                 unknown_samples[n]);
      end
    hram_errors  = hram.errors - hram_errors_before;
    other_errors = errors - unknown_signals + phy0.errors + phy1.errors + hram_errors + (checking ? 0 : 1);
    $display("tb_four_state: %0d pins and %0d signals between units watched over %0d core cycles after reset",
             Pins, InternalSignals, core_cycles);
    $display("tb_four_state: port 0 sent %0d audio, %0d transit, %0d host frames; port 1 %0d, %0d, %0d",
             phy0.audio_frames, phy0.transit_frames, phy0.host_frames,
             phy1.audio_frames, phy1.transit_frames, phy1.host_frames);
    $display("tb_four_state: %0d testbench, %0d PHY, %0d HyperRAM errors, stage %s, %0d us simulated",
             errors - unknown_signals, phy0.errors + phy1.errors, hram_errors, stage, $time / Microsecond);

    // One result per watched signal, and one for the traffic and register checks
    $display("%0d passed, %0d failed", Watched - unknown_signals + (other_errors == 0 ? 1 : 0),
             unknown_signals + (other_errors == 0 ? 0 : 1));
    if (unknown_signals + other_errors > 0)
      $fatal(1, "tb_four_state: FAIL");
    $display("tb_four_state: PASS");
    $finish;
  endtask

  initial begin
    #(RunLimit);
    fail($sformatf("run limit reached in stage %s", stage));
    finish_run();
  end

  // MAIN SEQUENCE
  task automatic enter(input string name);
    stage = name;
    note($sformatf("stage %s", name));
  endtask

  initial begin
    logic [31:0] value;

    #(Microsecond);
    reset_n = 1'b1;

    enter("bring-up");
    wait_register(RegId, 32'hFFFF_FFFF, ChipId, 50, "ID");
    phy0.traffic_on = 1;
    phy1.traffic_on = 1;
    write_word(RegIrqEnable, 32'h0000_9000);   // MDIO command ended on port 0, received frame ready

    // The flows are committed first, because their first frames take longest
    enter("configuration");
    write_flow(0, 8, 0);
    write_flow(1, 2, 3);
    write_flow(128, 8, 0);
    write_flow(129, 2, 3);
    write_word(RegFlowCommit, 32'h1);
    for (int port = 0; port < 2; port++) begin
      spi.words[0] = 32'h0000_0200;
      spi.words[1] = 32'(port + 1);
      spi.words[2] = 32'hC0A8_0A00 + port + 1;
      spi.write(RegPortBase + 16'(256 * port), 3);
    end
    wait_register(RegFlowStatus, 32'h0001_FF01, 32'h0000_0300, 40, "FLOW_STATUS");

    enter("host traffic");
    send_host_frame();
    write_word(RegMdioCommand, 32'h8000_0000 | (1 << 21) | (2 << 16));
    phy0.send_probe = 1;
    wait_register(RegStatus, StatusUp, StatusUp, 40, "STATUS");
    receive_host_frame();
    wait_register(RegMdioStatus, 32'h8001_0000, 32'h0001_0000, 40, "MDIO_STATUS");
    read_word(RegIrqStatus, value);
    if (value[12] !== 1'b1 || value[15] !== 1'b1 || irq_n !== 1'b0)
      fail($sformatf("IRQ_STATUS reads %08h and IRQ_N %b, MDIO end and received frame expected", value, irq_n));
    write_word(RegIrqStatus, value);
    read_word(RegHostQueued, value);
    if (value !== 32'd1)
      fail($sformatf("HOST_TX_QUEUED reads %0d, 1 expected", value));

    enter("traffic");
    wait (phy0.audio_frames >= 2 && phy1.audio_frames >= 2 && phy1.host_frames >= 1
          && phy0.transit_frames >= 1 && phy1.transit_frames >= 1);
    #(5 * Microsecond);
    if (irq_n !== 1'b1)
      fail("IRQ_N low after IRQ_STATUS was cleared");
    enter("done");
    finish_run();
  end

endmodule

// RGMII PHY, receive side into the chip and a frame decoder on the transmit side
module four_state_phy #(
  parameter int  PORT   = 0,
  parameter real RX_PPM = 0.0
) (
  input  wire        txc,
  input  wire  [3:0] txd,
  input  wire        tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  localparam int TransitFrames = 6;

  int errors         = 0;
  int audio_frames   = 0;
  int transit_frames = 0;   // transit frames from the other port seen on this port's pins
  int host_frames    = 0;
  bit traffic_on     = 0;
  bit send_probe     = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ps phy%0d: FAIL %s", $time, PORT, message);
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ 32'(value);
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // RECEIVE CLOCK
  real rx_half = 4000.0 / (1.0 + RX_PPM * 1.0e-6);
  real rx_edge = 0.0;

  initial begin
    rxc = 1'b0;
    forever begin
      rx_edge = rx_edge + rx_half;
      #(rx_edge - $realtime);
      rxc = ~rxc;
    end
  end

  // RECEIVE STREAM
  // Each entry is {RX_DV, data}. Between frames the nibbles carry the in-band status: link up,
  // 1000 Mb/s, full duplex.
  logic [8:0] stream [0:8191];
  int         stream_head = 0;
  int         stream_tail = 0;
  logic [8:0] current     = 9'h0DD;

  initial begin
    rxd    = 4'hD;
    rx_ctl = 1'b0;
  end

  always @(negedge rxc) begin
    #2000;
    if (stream_head != stream_tail) begin
      current     = stream[stream_head];
      stream_head = (stream_head + 1) % 8192;
    end else begin
      current = 9'h0DD;
    end
    rxd    = current[3:0];
    rx_ctl = current[8];
  end

  always @(posedge rxc) begin
    #2000;
    rxd    = current[7:4];
    rx_ctl = current[8];
  end

  task automatic push(input logic [8:0] value);
    stream[stream_tail] = value;
    stream_tail = (stream_tail + 1) % 8192;
  endtask

  // FRAME BYTES
  logic [7:0] frame [0:1599];
  int         frame_length;

  task automatic push_frame();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 7; n++) push({1'b1, 8'h55});
    push({1'b1, 8'hD5});
    for (int n = 0; n < frame_length; n++) begin
      push({1'b1, frame[n]});
      crc = crc_byte(crc, frame[n]);
    end
    crc = ~crc;
    for (int k = 0; k < 4; k++) push({1'b1, crc[8 * k +: 8]});
    for (int n = 0; n < 12; n++) push(9'h0DD);
  endtask

  // Transit frames go to addresses of the other port's stations, so the switch forwards them there.
  task automatic make_transit(input int index);
    frame_length = 60 + 48 * index;
    for (int n = 0; n < frame_length; n++)
      frame[n] = 8'(n * 7 + index);
    frame[0]  = 8'h02;  frame[1]  = 8'h54;  frame[2]  = 8'h52;  frame[3]  = 8'h00;
    frame[4]  = 8'(1 - PORT);  frame[5] = 8'(index);
    frame[6]  = 8'h02;  frame[7]  = 8'h54;  frame[8]  = 8'h52;  frame[9]  = 8'h00;
    frame[10] = 8'(PORT);  frame[11] = 8'(index + 7);
    frame[12] = 8'h88;  frame[13] = 8'hB5;
    push_frame();
  endtask

  // A frame for the port's own address, kept by the switch for the host
  task automatic make_probe();
    frame_length = 64;
    for (int n = 0; n < frame_length; n++)
      frame[n] = 8'(n);
    frame[0]  = 8'h02;  frame[1]  = 8'h00;  frame[2]  = 8'h00;  frame[3]  = 8'h00;
    frame[4]  = 8'h00;  frame[5]  = 8'(PORT + 1);
    frame[6]  = 8'h02;  frame[7]  = 8'h50;  frame[8]  = 8'h00;  frame[9]  = 8'h00;
    frame[10] = 8'h00;  frame[11] = 8'h01;
    frame[12] = 8'h88;  frame[13] = 8'hB6;
    push_frame();
  endtask

  initial begin
    wait (traffic_on);
    for (int index = 0; index < TransitFrames; index++) begin
      make_transit(index);
      #(3 * 1000000);
    end
  end

  initial begin
    wait (send_probe);
    make_probe();
  end

  // TRANSMIT DECODE
  // Bytes are taken on both TXC edges while TX_CTL is high. A frame ends at the first rising edge
  // with TX_CTL low, and is checked for preamble, SFD and FCS, then sorted by its header.
  logic [7:0] seen [0:2047];
  int         seen_length = 0;
  logic [3:0] low_nibble;
  logic       enable_rise = 1'b0;

  always @(posedge txc) begin
    low_nibble  = txd;
    enable_rise = tx_ctl;
    if (tx_ctl !== 1'b1 && seen_length > 0) begin
      end_frame();
      seen_length = 0;
    end
  end

  always @(negedge txc)
    if (enable_rise === 1'b1 && tb_four_state.checking) begin
      if (seen_length < 2048)
        seen[seen_length] = {txd, low_nibble};
      seen_length++;
    end

  task automatic end_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    int          body;
    body = seen_length - 8;
    if (seen_length > 2048 || body < 64) begin
      fail($sformatf("frame of %0d bytes with preamble", seen_length));
      return;
    end
    for (int n = 0; n < 7; n++)
      if (seen[n] !== 8'h55) begin
        fail($sformatf("preamble byte %0d is %02h", n, seen[n]));
        return;
      end
    if (seen[7] !== 8'hD5) begin
      fail($sformatf("SFD is %02h", seen[7]));
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int n = 8; n < seen_length - 4; n++)
      crc = crc_byte(crc, seen[n]);
    crc = ~crc;
    fcs = {seen[seen_length - 1], seen[seen_length - 2], seen[seen_length - 3], seen[seen_length - 4]};
    if (fcs !== crc) begin
      fail($sformatf("FCS %08h, expected %08h, in a frame of %0d bytes", fcs, crc, body));
      return;
    end
    if (seen[20] === 8'h88 && seen[21] === 8'hB5)
      transit_frames++;
    else if ({seen[14], seen[15], seen[16], seen[17]} === 32'h0248_5354)
      host_frames++;
    else if (seen[20] === 8'h08 && seen[21] === 8'h00 && {seen[44], seen[45]} === 16'd5004)
      audio_frames++;
    else
      fail($sformatf("frame of %0d bytes of no known kind", body));
  endtask

endmodule

// TDM codecs, one pseudo-random bit per lane on each falling BCLK edge
module four_state_codec (
  input  wire  [3:0]  bclk,
  output logic [31:0] sdin
);

  initial sdin = '0;

  for (genvar g = 0; g < 4; g++) begin : group
    logic [15:0] shift = 16'hACE1 + 16'(g);

    always @(negedge bclk[g]) begin
      shift = {shift[14:0], shift[15] ^ shift[13] ^ shift[12] ^ shift[10]};
      sdin[8 * g +: 8] <= #15000 shift[7:0];
    end
  end

endmodule

// SPI host, mode 0 at 8 MHz, MISO taken at the instant SCLK rises
module four_state_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam longint HalfPeriod = 62500;
  localparam longint LeadTime   = 100000;
  localparam longint LagTime    = 100000;
  localparam longint GapTime    = 200000;

  logic [31:0] words [0:63];
  logic [7:0]  bytes [0:263];
  bit          busy = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic transfer(input int count);
    logic [7:0] value;
    wait (!busy);
    busy = 1;
    cs_n = 1'b0;
    mosi = bytes[0][7];
    #(LeadTime - HalfPeriod);
    for (int n = 0; n < 8 * count; n++) begin
      #(HalfPeriod);
      value = bytes[n / 8];
      value[7 - n % 8] = miso;
      bytes[n / 8] = value;
      sclk = 1'b1;
      #(HalfPeriod);
      sclk = 1'b0;
      if (n + 1 < 8 * count) begin
        value = bytes[(n + 1) / 8];
        mosi  = value[7 - (n + 1) % 8];
      end
    end
    #(LagTime);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(GapTime);
    busy = 0;
  endtask

  // A write burst of words[0 : count - 1]
  task automatic write(input logic [15:0] address, input int count);
    bytes[0] = 8'h02;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int w = 0; w < count; w++)
      for (int b = 0; b < 4; b++)
        bytes[3 + 4 * w + b] = words[w][31 - 8 * b -: 8];
    transfer(3 + 4 * count);
  endtask

  // A read burst into words[0 : count - 1]
  task automatic read(input logic [15:0] address, input int count);
    bytes[0] = 8'h0B;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int n = 3; n < 4 + 4 * count; n++)
      bytes[n] = 8'h00;
    transfer(4 + 4 * count);
    for (int w = 0; w < count; w++)
      words[w] = {bytes[4 + 4 * w], bytes[5 + 4 * w], bytes[6 + 4 * w], bytes[7 + 4 * w]};
  endtask

endmodule
