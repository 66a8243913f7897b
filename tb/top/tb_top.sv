`timescale 1ps/1ps
module tb_top;
  import aoip_dpi_pkg::*;
  import transit_pkg::*;

  localparam longint CorePeriod  = 20000;
  localparam longint RefDelay    = 2 * CorePeriod;   // tick cycle to the REF_48K edge at the pin
  localparam longint ClockHalf   = 20000;   // 25 MHz oscillator
  localparam longint Microsecond = 1000000;
  localparam real    AudioPeriod = 1.0e12 / 24.576e6;
  localparam int     FramesPerMs = 240;   // stated load, per port

  // REGISTERS
  localparam logic [15:0] RegId            = 16'h0000;
  localparam logic [15:0] RegVersion       = 16'h0001;
  localparam logic [15:0] RegStatus        = 16'h0003;
  localparam logic [15:0] RegTimeTrim      = 16'h0100;
  localparam logic [15:0] RegTimeSetSecHi  = 16'h0101;
  localparam logic [15:0] RegSlipCount     = 16'h0203;
  localparam logic [15:0] RegAudioLost     = 16'h0204;
  localparam logic [15:0] RegPortBase      = 16'h0300;
  localparam logic [15:0] RegFlowCommit    = 16'h0500;
  localparam logic [15:0] RegFlowStatus    = 16'h0501;
  localparam logic [15:0] RegFlowError     = 16'h0502;
  localparam logic [15:0] RegFlowShadow    = 16'h1000;
  localparam int          ShadowWords      = 11;   // FLOW_VLAN at offset 10
  localparam logic [15:0] RegSwitchPort    = 16'h0640;
  localparam logic [15:0] RegGate          = 16'h0700;

  localparam logic [15:0] SwitchFcsErrors      = 16'h03;
  localparam logic [15:0] SwitchRunts          = 16'h04;
  localparam logic [15:0] SwitchOversize       = 16'h05;
  localparam logic [15:0] SwitchTransitDrops   = 16'h0A;
  localparam logic [15:0] SwitchDownDrops      = 16'h13;
  localparam logic [15:0] GateTransitAged      = 16'h11;
  localparam logic [15:0] GateTransitDiscarded = 16'h12;

  localparam logic [15:0] PortStatus       = 16'h03;
  localparam logic [15:0] PortFramesSent   = 16'h04;
  localparam logic [15:0] PortFramesLate   = 16'h05;
  localparam logic [15:0] PortDiscarded    = 16'h06;
  localparam logic [15:0] PortStale        = 16'h07;
  localparam logic [15:0] PortOverload     = 16'h08;

  localparam logic [31:0] ChipId           = 32'h414F_4950;
  localparam logic [31:0] ChipVersion      = 32'h0001_0000;
  localparam logic [31:0] StatusAllUp      = 32'h0000_01FF;
  localparam logic [31:0] PortUp           = 32'h0000_000D;   // link, 1000 Mb/s, full duplex

  // Time set of the second case, 3 ms before a second boundary
  localparam longint SetSeconds     = 64'h1234_5678;
  localparam longint SetNanoseconds = 997_000_000;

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
  wire         audio_clk, jc_lock, ref_48k;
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

  // DESIGN PROBES
  // The only signals read inside the design. AOIP_NO_PROBES is set by the
  // build while the core has no timebase or sample writer, and the run
  // then fails.
`ifdef AOIP_NO_PROBES
  wire [63:0] probe_media_count = '0;
  wire        probe_audio_valid = 1'b0;
  wire [31:0] probe_valid_from  = '0;
`else
  wire [63:0] probe_media_count = dut.u_core.u_timebase.media_count;
  wire        probe_audio_valid = dut.u_core.u_sample_writer.audio_valid;
  wire [31:0] probe_valid_from  = dut.u_core.u_sample_writer.valid_from;
`endif

  // BOARD MODELS
  always #(ClockHalf) clk_25m = ~clk_25m;

  rgmii_phy_model #(.PORT(0), .RX_PPM(50.0)) phy0 (
    .txc(rgmii0_txc), .txd(rgmii0_txd), .tx_ctl(rgmii0_tx_ctl),
    .rxc(rgmii0_rxc), .rxd(rgmii0_rxd), .rx_ctl(rgmii0_rx_ctl)
  );

  rgmii_phy_model #(.PORT(1), .RX_PPM(-50.0)) phy1 (
    .txc(rgmii1_txc), .txd(rgmii1_txd), .tx_ctl(rgmii1_tx_ctl),
    .rxc(rgmii1_rxc), .rxd(rgmii1_rxd), .rx_ctl(rgmii1_rx_ctl)
  );

  tdm_codec_model #(.REF_DELAY(RefDelay)) codec (
    .bclk(tdm_bclk), .fs(tdm_fs), .ref_48k, .media_count(probe_media_count), .sdin(tdm_sdin)
  );

  jitter_cleaner_model jitter (
    .ref_48k, .frame_sync(tdm_fs[0]), .audio_clk, .jc_lock
  );

  spi_host_model spi (
    .sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso)
  );

  hyperram_model hram (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  // Board pull-ups, so a read that no PHY answers sees ones
  pullup (phy0_mdio);
  pullup (phy1_mdio);

  mdio_phy_model #(.PORT(0), .PHY_ADDRESS(5'd1), .ID_HIGH(16'h0022), .ID_LOW(16'h1622)) phy0_mdio_model (
    .mdc(phy0_mdc), .mdio(phy0_mdio)
  );

  mdio_phy_model #(.PORT(1), .PHY_ADDRESS(5'd3), .ID_HIGH(16'h0022), .ID_LOW(16'h1623)) phy1_mdio_model (
    .mdc(phy1_mdc), .mdio(phy1_mdio)
  );

  // RUN STATE
  string  case_name  = "stated";
  int     traffic_us = 2000;
  int     trim       = 0;
  int     errors     = 0;
  string  stage      = "reset";
  bit     host_up    = 0;
  longint watchdog   = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 50)
      $display("%0t ps tb_top: ERROR %s", $time, message);
  endtask

  task automatic note(input string message);
    $display("%0t ps tb_top: %s", $time, message);
  endtask

  // MEDIA TICKS
  longint tick_count     = -1;   // media count of the last reported tick
  longint ticks          = 0;
  longint jump_expected  = -1;   // media count a time set will load
  longint boundary       = -1;
  int     boundary_ticks = 0;

  task automatic report_tick(input longint count, input longint at);
    int jump = 0;
    if (tick_count >= 0 && count != tick_count + 1) begin
      jump = 1;
      if (count == jump_expected)
        jump_expected = -1;
      else
        fail($sformatf("media count stepped from %0d to %0d", tick_count, count));
    end
    if (count == boundary)
      boundary_ticks++;
    aoip_tick(count, at, jump);
    tick_count = count;
    ticks++;
  endtask

  always @(posedge ref_48k)
    if (reset_n && !tick_hold && longint'(probe_media_count) != tick_count)
      report_tick(longint'(probe_media_count), $time - RefDelay);

  // A time set with the NCO phase in its lower half leaves the reference
  // high, so no edge marks the jump tick. It is reported from the count
  // itself when no edge has followed within two core cycles.
  always @(probe_media_count) begin
    automatic longint count   = longint'(probe_media_count);
    automatic longint changed = $time;
    if (reset_n && !tick_hold && tick_count >= 0 && count != tick_count && count != tick_count + 1) begin
      #(RefDelay + CorePeriod);
      if (!tick_hold && tick_count >= 0 && tick_count != count && longint'(probe_media_count) == count)
        report_tick(count, changed);
    end
  end

  // AUDIO VALID
  // +valid_from_offset=N hands the scoreboard a wrong valid_from, to show that the zero fill is checked.
  int     audio_changes     = 0;
  longint valid_from_offset = 0;

  initial void'($value$plusargs("valid_from_offset=%d", valid_from_offset));

  always @(probe_audio_valid) begin
    automatic longint from = {tick_count[63:32], probe_valid_from};
    if (tick_count >= 0 && from > tick_count + 64'h8000_0000)
      from -= 64'h1_0000_0000;
    if (reset_n) begin
      aoip_audio(int'(probe_audio_valid), from + valid_from_offset, $time);
      audio_changes++;
    end
  end

`include "robust_cases.svh"
`include "host_cases.svh"
`include "full_size_cases.svh"
`include "vlan_cases.svh"
`include "order_cases.svh"

  // INTERRUPT
  always @(negedge irq_n)
    if (host_up && irq_mask == 0)
      fail("IRQ_N asserted with IRQ_ENABLE at zero");

  // REGISTER ACCESS
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    spi.read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic port_register(input int port, input logic [15:0] offset, output logic [31:0] value);
    spi.read_word(RegPortBase + 16'(256 * port) + offset, value);
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] value;
    bit          wrong_id;
    stage = "bring-up";
    // A bad input expects another identifier. The run then goes on, so that later bad inputs apply.
    wrong_id = bad("ID");
    for (int attempt = 0; ; attempt++) begin
      spi.read_word(RegId, value);
      if (value == (wrong_id ? ~ChipId : ChipId))
        break;
      if (attempt == 50) begin
        fail($sformatf("ID reads %08h after %0d attempts", value, attempt + 1));
        if (!wrong_id) finish_run();
        break;
      end
      #(10 * Microsecond);
    end
    host_up = 1;
    phy0.checking = 1;
    phy1.checking = 1;
    phy0_mdio_model.checking = 1;
    phy1_mdio_model.checking = 1;
    note("host interface up");
    expect_register(RegVersion, ChipVersion ^ 32'(bad("VERSION")), "VERSION");
  endtask

  // CONFIGURATION
  int active_expected = 0;

  task automatic configure();
    logic [31:0] words [$];
    logic [31:0] readback [$];

    stage = "configuration";
    if (trim != 0 || case_name == "second")
      spi.write_word(RegTimeTrim, 32'(trim) & 32'h00FF_FFFF);

    for (int port = 0; port < 2; port++) begin
      words.delete();
      for (int w = 0; w < 3; w++)
        words.push_back(aoip_port_word(port, w));
      spi.write_burst(RegPortBase + 16'(256 * port), words);
      spi.read_burst(RegPortBase + 16'(256 * port), 3, readback);
      if (bad("PORT_READBACK")) readback[2] ^= 32'h1;
      if (readback != words)
        fail($sformatf("port %0d MAC and IP read back %p, written %p", port, readback, words));
    end

    if (case_name == "host_aged" || case_name == "host_full_size")
      row_fourteen_load();
    if (is_vlan_case(case_name))
      vlan_flow_tags();
    if (is_order_case(case_name))
      order_flows();
    // Every shadow word is written, FLOW_VLAN included, because the shadow RAM holds no reset value
    for (int flow = 0; flow < 256; flow++) begin
      words.delete();
      for (int w = 0; w < ShadowWords; w++)
        words.push_back(aoip_flow_word(flow, w));
      spi.write_burst(RegFlowShadow + 16'(16 * flow), words);
      if (words[0][0])
        active_expected++;
      if (flow == 0 || flow == 255) begin
        spi.read_burst(RegFlowShadow + 16'(16 * flow), ShadowWords, readback);
        if (bad("SHADOW_READBACK")) readback[9] ^= 32'h1;
        if (flow == 0 && bad("VLAN_READBACK")) readback[10] ^= 32'h1_0000;
        if (readback != words)
          fail($sformatf("flow %0d shadow reads back %p, written %p", flow, readback, words));
      end
    end
    note($sformatf("%0d flows written, %0d enabled", 256, active_expected));
  endtask

  // Review row 14: 24 flows of 6 x 8 at offsets i / 4 and 96 of 48 x 4 at offsets k / 2 on each port
  task automatic row_fourteen_load();
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 128; i++) begin
        int flow = 128 * port + i;
        if (i < 24) begin
          aoip_flow_field(flow, 2, 6);
          aoip_flow_field(flow, 3, 8);
          aoip_flow_field(flow, 4, i / 4);
        end else if (i < 120) begin
          aoip_flow_field(flow, 2, 48);
          aoip_flow_field(flow, 3, 4);
          aoip_flow_field(flow, 4, (i - 24) / 2);
        end else begin
          aoip_flow_field(flow, 0, 0);
        end
      end
  endtask

  task automatic wait_status();
    logic [31:0] value;
    logic [31:0] expected;
    bit          moved;
    stage = "status";
    // A bad input expects the jitter cleaner lock bit clear, and the run goes on after the check
    moved    = bad("STATUS_UP");
    expected = moved ? StatusAllUp & ~32'h100 : StatusAllUp;
    for (int attempt = 0; ; attempt++) begin
      spi.read_word(RegStatus, value);
      if (value == expected)
        break;
      if (attempt == 100) begin
        fail($sformatf("STATUS reads %08h, expected %08h", value, expected));
        if (!moved) finish_run();
        break;
      end
      #(20 * Microsecond);
    end
    for (int port = 0; port < 2; port++)
      expect_register(RegPortBase + 16'(256 * port) + PortStatus,
                      PortUp ^ (port == 0 ? 32'(bad("PORT_STATUS_UP")) : 0), $sformatf("PORT_STATUS %0d", port));
  endtask

  task automatic commit();
    logic [31:0] value;
    logic [31:0] expected;
    bit          moved;
    stage = "commit";
    spi.write_word(RegFlowCommit, 32'd1);
    aoip_commit($time);
    note("flows committed");

    expected = active_expected > 0 ? 32'((active_expected - 1) << 8) : 32'h0001_0000;
    // A bad input expects one active flow more, and the run goes on after the check
    moved    = bad("FLOW_STATUS_COMMIT");
    if (moved) expected += 32'h100;
    for (int attempt = 0; ; attempt++) begin
      spi.read_word(RegFlowStatus, value);
      if (value == expected)
        break;
      if (attempt == 100) begin
        fail($sformatf("FLOW_STATUS reads %08h, expected %08h", value, expected));
        if (!moved) finish_run();
        break;
      end
      #(5 * Microsecond);
    end
    expect_register(RegFlowError, 32'(bad("FLOW_ERROR_COMMIT")), "FLOW_ERROR");
  endtask

  task automatic wait_first_frames();
    // A bad input allows 1 us instead of 3 ms, and the run goes on after the check
    bit     moved = bad("FIRST_FRAMES");
    longint limit = $time + (moved ? 1 : 3000) * Microsecond;
    stage = "first frames";
    while (phy0.frames == 0 || phy1.frames == 0) begin
      if ($time > limit) begin
        fail($sformatf("no frame within %0d us of the commit, %0d on port 0, %0d on port 1", moved ? 1 : 3000,
                       phy0.frames, phy1.frames));
        if (!moved) finish_run();
        limit = 64'h7fff_ffff_ffff_ffff;
      end
      #(Microsecond);
    end
    note("first frames on both ports");
  endtask

  // TIME SET
  task automatic time_set(input longint seconds, input longint nanoseconds);
    logic [31:0] words [$];
    longint      position;
    stage = "time set";
    boundary      = (seconds + 1) * 48000;
    // The count loads at the first sample boundary of the nominal wallclock
    // at least 40 cycles after the write, in thirds of a nanosecond
    position = 3 * nanoseconds + 60 * 40;
    while (position % 62500 >= 60)
      position += 60;
    jump_expected = seconds * 48000 + position / 62500 + longint'(bad("TIME_SET"));
    words.push_back(32'(seconds >> 32));
    words.push_back(32'(seconds));
    words.push_back(32'(nanoseconds));
    words.push_back(32'd1);
    spi.write_burst(RegTimeSetSecHi, words);
    note($sformatf("time set to %0d s %0d ns", seconds, nanoseconds));

    while (tick_count < boundary)
      #(10 * Microsecond);
    if (jump_expected >= 0)
      fail($sformatf("no tick loaded media count %0d", jump_expected));
    note("second boundary passed");
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    logic [31:0] value;
    int          seen_first;
    int          seen_last;
    int          least;
    bit          late;
    bit          overload;

    stage = "final checks";
    // Bad inputs move one expectation each: a STATUS bit, a port's flags and counters, the register counts
    expect_register(RegStatus, StatusAllUp ^ 32'(bad("STATUS_FINAL")), "STATUS");
    for (int port = 0; port < 2; port++) begin
      expect_register(RegPortBase + 16'(256 * port) + PortStatus,
                      PortUp ^ (port == 1 ? 32'(bad("PORT_STATUS_FINAL")) << 3 : 0), $sformatf("PORT_STATUS %0d", port));
      port_register(port, PortFramesLate, value);
      late = expect_late[port] ^ bad("FRAMES_LATE");
      if ((value != 0) != late)
        fail($sformatf("FRAMES_LATE %0d reads %0d, %s expected", port, value, late ? "some" : "none"));
      if (expect_late[port])
        note($sformatf("FRAMES_LATE %0d reads %0d, the scoreboard saw %0d late", port, value, aoip_port_stat(port, 3)));
      if (!allow_discard[port])
        expect_register(RegPortBase + 16'(256 * port) + PortDiscarded, 32'(bad("FRAMES_DISCARDED")),
                        $sformatf("FRAMES_DISCARDED %0d", port));
      expect_register(RegPortBase + 16'(256 * port) + PortStale, 32'(bad("FRAMES_STALE")),
                      $sformatf("FRAMES_STALE %0d", port));
      port_register(port, PortOverload, value);
      overload = expect_overload[port] ^ bad("OVERLOAD");
      if (value[0] != overload)
        fail($sformatf("OVERLOAD %0d reads %08h, flag %0d expected", port, value, overload));

      // A frame counts as sent when its first word enters the bridge, so
      // up to two may have started without having ended at the pins.
      seen_first = port == 0 ? phy0.frames : phy1.frames;
      port_register(port, PortFramesSent, value);
      seen_last = port == 0 ? phy0.frames : phy1.frames;
      if (bad("FRAMES_SENT")) seen_first += 8;
      if (int'(value) < seen_first || int'(value) > seen_last + sent_slack[port])
        fail($sformatf("FRAMES_SENT %0d reads %0d, %0d to %0d frames seen", port, value, seen_first, seen_last));
    end
    expect_register(RegFlowError, flow_error_final ^ 32'(bad("FLOW_ERROR_FINAL")) << 31, "FLOW_ERROR");
    if (case_name != "second") begin
      expect_register(RegSlipCount, 32'(bad("SLIP_COUNT")), "SLIP_COUNT");
      expect_register(RegAudioLost, 32'(audio_falls) + 32'(bad("AUDIO_LOST_COUNT")), "AUDIO_LOST_COUNT");
    end

    // Floor against a scoreboard that checks nothing. The 48-sample flows
    // start up to two packet times after the commit, so the first 2 ms of
    // traffic count at the six-sample flows' share alone (128 frames per ms).
    least = traffic_us > 2000 ? FramesPerMs * (traffic_us - 2000) / 1000 + 128 * 2 : 128 * traffic_us / 1000;
    least = case_name == "second" ? least / 2 : least * 9 / 10;
    // Two 48-sample flows per port send two frames a millisecond
    if (case_name == "two_large")
      least = traffic_us > 2000 ? 2 * (traffic_us - 2000) / 1000 : 0;
    if (frames_floor >= 0)
      least = frames_floor;
    if (bad("FRAMES_FLOOR"))
      least = phy0.frames + phy1.frames + 1;
    if (phy0.frames < least || phy1.frames < least)
      fail($sformatf("%0d and %0d frames seen, at least %0d expected per port", phy0.frames, phy1.frames, least));

    if (case_name == "slip" && (codec.lag_min < (bad("SLIP_LAG") ? 8.5 : 7.0) || codec.lag_max > 9.0))
      fail($sformatf("frames started %.2f to %.2f audio cycles after their tick, not held at 8",
                     codec.lag_min, codec.lag_max));
    if (case_name == "second" && boundary_ticks != 1 + int'(bad("BOUNDARY")))
      fail($sformatf("the boundary tick %0d was reported %0d times", boundary, boundary_ticks));
  endtask

  // TRANSIT CHECKS
  // Good frames still waiting after the drain were dropped by the chip.
  task automatic transit_checks();
    int          loads [2];
    logic [31:0] queue_drops;
    logic [31:0] aged;
    logic [31:0] discarded;
    logic [31:0] unfit;
    logic [31:0] down_drops;
    logic [31:0] counted;
    int          expected;
    loads[0] = phy0.transit_load;
    loads[1] = phy1.transit_load;
    for (int port = 0; port < 2; port++) begin
      // Good frames from this port that never reached the other one were
      // refused by its transit queue, not committed while it was down or
      // dropped by its gate
      if (sent_count[port] > 0) begin
        spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchTransitDrops, queue_drops);
        spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchDownDrops, down_drops);
        spi.read_word(RegGate + 16'(64 * (1 - port)) + GateTransitAged, aged);
        spi.read_word(RegGate + 16'(64 * (1 - port)) + GateTransitDiscarded, discarded);
        foreach (sent[port][n])
          if (sent[port][n].good && !sent[port][n].withheld) begin
            gap_count[port]++;
            if (sent[port][n].high) high_gaps[port]++;
            else                    low_gaps[port]++;
          end
        sent[port].delete();
        if (bad("TRANSIT_GAP")) gap_count[port]++;
        // Both transit classes, their unfit heads included; the high-class counters stay at zero
        // where a case sends no high-class frame
        begin
          logic [31:0] high_aged, high_discarded, high_unfit;
          spi.read_word(RegGate + 16'(64 * (1 - port)) + GateHighAged, high_aged);
          spi.read_word(RegGate + 16'(64 * (1 - port)) + GateHighDiscarded, high_discarded);
          spi.read_word(RegGate + 16'(64 * (1 - port)) + GateLowUnfit, unfit);
          spi.read_word(RegGate + 16'(64 * (1 - port)) + GateHighUnfit, high_unfit);
          aged      += high_aged;
          discarded += high_discarded;
          unfit     += high_unfit;
        end
        if (int'(queue_drops + down_drops + aged + discarded + unfit) != gap_count[port])
          fail($sformatf("transit from port %0d: %0d good frames missing, chip counts %0d queue drops, %0d down drops, %0d aged, %0d discarded, %0d unfit (both classes)",
                         port, gap_count[port], queue_drops, down_drops, aged, discarded, unfit));
        spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchFcsErrors, counted);
        expected = bad_kind[port][1] + int'(bad("TRANSIT_FCS"));
        if (int'(counted) != expected)
          fail($sformatf("RX_FCS_ERRORS %0d reads %0d, %0d sent", port, counted, expected));
        spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchRunts, counted);
        expected = bad_kind[port][2] + int'(bad("TRANSIT_RUNTS"));
        if (int'(counted) != expected)
          fail($sformatf("RX_RUNTS %0d reads %0d, %0d sent", port, counted, expected));
        spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchOversize, counted);
        expected = bad_kind[port][3] + int'(bad("TRANSIT_OVERSIZE"));
        if (int'(counted) != expected)
          fail($sformatf("RX_OVERSIZE %0d reads %0d, %0d sent", port, counted, expected));
      end
      if (sent_count[port] > 0)
        note($sformatf("transit from port %0d: %0d sent (%0d bad), %0d forwarded, %0d good frames dropped",
                       port, sent_count[port], bad_count[port], seen_count[port], gap_count[port]));
      if (loads[port] > 0 && (seen_count[port] == 0 || bad("TRANSIT_NONE")))
        fail($sformatf("no transit frame from port %0d forwarded", port));
      if (mismatches[port] > 0)
        fail($sformatf("%0d transit frames from port %0d wrong, repeated or out of order", mismatches[port], port));
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    int model_errors;
    int total;

    `ifdef AOIP_NO_PROBES
    fail("design probes absent, media count and audio valid were not read");
    `endif
    `ifdef AOIP_NO_CASE_PROBES
    if (is_full_size_case(case_name)) fail("design probes of the full-size cases absent");
    `endif
    if (!bad_inputs_read) read_bad_inputs();
    foreach (bad_inputs[name])
      if (bad_inputs[name]) fail($sformatf("bad input %s never applied", name));
    model_errors = aoip_finish($time);
    total = errors + phy0.errors + phy1.errors + codec.errors + model_errors + hram.errors
          + phy0_mdio_model.errors + phy1_mdio_model.errors;

    $display("tb_top: case %s, trim %0d ppb, %0d us simulated, stage %s", case_name, trim, $time / Microsecond, stage);
    $display("tb_top: frames %0d on port 0, %0d on port 1, %0d ticks, %0d audio valid changes",
             phy0.frames, phy1.frames, ticks, audio_changes);
    if (phy0.frames > 0 && phy1.frames > 0)
      $display("tb_top: worst TXC setup and hold %0d ps and %0d ps on port 0, %0d ps and %0d ps on port 1",
               phy0.setup_seen, phy0.hold_seen, phy1.setup_seen, phy1.hold_seen);
    if (codec.lag_min <= codec.lag_max)
      $display("tb_top: TDM frames started %.2f to %.2f audio cycles after their tick during traffic",
               codec.lag_min, codec.lag_max);
    $display("tb_top: %0d testbench, %0d PHY, %0d TDM, %0d scoreboard, %0d HyperRAM, %0d MDIO errors",
             errors, phy0.errors + phy1.errors, codec.errors, model_errors, hram.errors,
             phy0_mdio_model.errors + phy1_mdio_model.errors);
    if (total > 0)
      $fatal(1, "tb_top: FAIL");
    $display("tb_top: PASS");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog > 0);
    #(watchdog);
    fail($sformatf("watchdog expired in stage %s", stage));
    finish_run();
  end

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("traffic_us=%d", traffic_us));
    void'($value$plusargs("trim=%d", trim));
    if (case_name != "stated" && case_name != "one_bank" && case_name != "slip" && case_name != "second"
        && case_name != "two_large" && case_name != "transit" && !is_robust_case(case_name)
        && !is_host_case(case_name) && !is_full_size_case(case_name) && !is_vlan_case(case_name)
        && !is_order_case(case_name))
      $fatal(1, "tb_top: unknown case %s", case_name);

    aoip_setup(case_name == "one_bank" || case_name == "vlan_one_bank" ? 1 : case_name == "two_large" ? 2
               : is_vlan_case(case_name) ? 3 : 0, trim);
    aoip_switch_reset();
    watchdog = (bad("WATCHDOG") ? 500 : 30000 + 2 * longint'(traffic_us)) * Microsecond;
    // Held 0.2 audio cycles inside the slip limit, the model's own jitter
    if (case_name == "slip")
      jitter.hold_lag(7.8 * AudioPeriod - real'(RefDelay));
    note($sformatf("case %s, %0d us of traffic, trim %0d ppb", case_name, traffic_us, trim));

    #(Microsecond);
    reset_n = 1'b1;

    bring_up();
    configure();
    wait_status();
    commit();
    wait_first_frames();

    stage = "traffic";
    codec.lag_min = 1.0e9;
    codec.lag_max = -1.0e9;
    if (case_name == "second") begin
      #(200 * Microsecond);
      time_set(SetSeconds, SetNanoseconds);
      stage = "traffic";
    end
    phy0.transit_on = 1;
    phy1.transit_on = 1;
    if (is_robust_case(case_name))
      run_robust_case();
    else if (is_host_case(case_name))
      run_host_case();
    else if (is_full_size_case(case_name))
      run_full_size_case();
    else if (is_vlan_case(case_name))
      run_vlan_case();
    else if (is_order_case(case_name))
      run_order_case();
    else
      #(longint'(traffic_us) * Microsecond);

    // Transit stops first so that the queues drain before the counts are read
    phy0.transit_on = 0;
    phy1.transit_on = 0;
    if (phy0.transit_load > 0 || phy1.transit_load > 0) begin
      // Longer than the transit age limit, so every frame left is sent or aged
      stage = "transit drain";
      #(2500 * Microsecond);
    end

    final_checks();
    transit_checks();
    if (is_full_size_case(case_name)) full_size_checks();
    if (is_vlan_case(case_name)) vlan_checks();
    finish_run();
  end

endmodule
