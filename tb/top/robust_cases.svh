  // ROBUSTNESS CASES
  // Included inside tb_top, so every name of the testbench is in scope. A case leaves the counts it
  // expects in the variables below for final_checks.
  localparam logic [15:0] RegControl     = 16'h0002;
  localparam logic [15:0] RegIrqStatus   = 16'h0004;
  localparam logic [15:0] RegIrqEnable   = 16'h0005;
  localparam logic [15:0] RegFlowState   = 16'h2000;
  localparam logic [15:0] RegRxMac       = 16'h0780;
  localparam logic [15:0] RxGood         = 16'h0;
  localparam logic [15:0] RxCut          = 16'h5;

  localparam int IrqOverload0    = 0;
  localparam int IrqLate0        = 2;
  localparam int IrqSlip         = 4;
  localparam int IrqAudioLost    = 5;
  localparam int IrqAudioResumed = 6;
  localparam int IrqLink0        = 7;
  localparam int IrqClockLost    = 9;
  localparam int IrqStale        = 10;
  localparam int IrqRefused      = 11;

  localparam int ControlAudio = 0;
  localparam int ControlTx0   = 1;
  localparam int ControlRx0   = 3;
  localparam int ControlHram  = 5;
  localparam int ControlCore  = 6;

  localparam longint TickPeriod = 20833333;
  localparam int     SettleUs   = 2000;   // every 48-sample flow has sent once before the first event
  // A commit activates a flow at the first boundary two ticks after the next tick, and its first packet is
  // due a packet time later: 2 P + 3 ticks and the 25 us deadline, 2.09 ms for P = 48.
  localparam longint ActivationLimit = (2 * 48 + 3) * TickPeriod + 25 * Microsecond;
  localparam longint WriteTime  = 7300000;   // one SPI word write, CS# low to CS# high

  // Case settings, from plusargs
  int outage_us  = 300;    // clock stop, link loss or reset hold
  int recover_us = 2500;   // traffic after each return
  int hold_us    = 200;    // host reset of one domain
  // Bad inputs, each to show that a check fails
  bit     expect_wrong      = 0;    // the register checks expect the opposite outcome
  bit     no_cut_allowance  = 0;    // frames cut by a reset are not announced to the PHY models or the scoreboard
  int     late_allowance_us = 400;  // lateness the overload case accepts on port 0
  longint resume_limit      = 2000 * Microsecond;
  longint outage_shift      = 0;    // port changes reach the model this much later than they happen

  // Expectations for final_checks
  bit     allow_discard   [2] = '{0, 0};
  bit     expect_late     [2] = '{0, 0};
  bit     expect_overload [2] = '{0, 0};
  int     sent_slack      [2] = '{2, 2};
  int     frames_floor    = -1;
  logic [31:0] flow_error_final = '0;   // FLOW_ERROR keeps the last refused flow after bit 31 is cleared
  bit     robust_case     = 0;
  int     audio_falls     = 0;   // audio_valid falls seen outside a core reset
  bit     in_core_reset   = 0;
  bit     tick_hold       = 0;   // ticks are not reported while the timebase restarts

  // INTERRUPT TRACKING
  logic [31:0] irq_mask     = '0;
  longint      irq_low_at   = -1;
  longint      irq_armed_at = 0;

  always @(negedge irq_n)
    if (host_up && irq_mask != 0 && irq_low_at < 0)
      irq_low_at = $time;

  always @(negedge probe_audio_valid)
    if (reset_n && host_up && !in_core_reset)
      audio_falls++;

  longint last_ref_edge = -1;

  always @(posedge ref_48k) last_ref_edge = $time;

  function automatic bit is_robust_case(input string name);
    return name == "audio_stop" || name == "audio_flaps" || name == "audio_reset" || name == "rxc_stop"
        || name == "link_loss" || name == "reset_ports" || name == "reset_core" || name == "overload"
        || name == "recommit" || name == "spi_load";
  endfunction

  // Port changes are noted in the log with the time the model takes them
  task automatic port_change(input int port, input bit up, input longint settle);
    if (outage_shift == 0) begin
      aoip_port_state(port, up, $time, settle);
    end else begin
      fork
        begin
          #(outage_shift);
          aoip_port_state(port, up, $time, settle);
        end
      join_none
    end
    note($sformatf("port %0d %s for the model, settled within %0d ns", port, up ? "up" : "down", settle / 1000));
  endtask

  function automatic string inverted();
    return expect_wrong ? " (outcome inverted by +expect_wrong)" : "";
  endfunction

  task automatic control_write(input logic [31:0] value);
    spi.write_word(RegControl, value);
    note($sformatf("CONTROL written with %08h", value));
  endtask

  task automatic wait_us(input int us);
    #(longint'(us) * Microsecond);
  endtask

  // Clears IRQ_STATUS and enables the bits the event must raise
  task automatic irq_arm(input logic [31:0] mask);
    spi.write_word(RegIrqEnable, 32'd0);
    irq_mask = '0;
    spi.write_word(RegIrqStatus, 32'hFFFF_FFFF);
    irq_low_at = -1;
    irq_mask   = mask;
    // A bad input leaves IRQ_ENABLE at zero, so IRQ_N never falls
    spi.write_word(RegIrqEnable, bad("IRQ_NEVER_FELL") ? 32'd0 : mask);
  endtask

  // IRQ_N must have fallen, every expected bit must be set and no forbidden one. The status is then
  // cleared and IRQ_N must rise.
  task automatic irq_check(input logic [31:0] expected, input logic [31:0] forbidden, input string what);
    logic [31:0] status;
    bit          kept;
    spi.read_word(RegIrqStatus, status);
    if (expect_wrong) expected = ~expected & 32'h0000_0FFF;
    if (bad("IRQ_FORBIDDEN")) forbidden |= expected;
    if (irq_low_at < 0)
      fail($sformatf("%s: IRQ_N never fell, IRQ_STATUS %08h", what, status));
    if ((status & expected) != expected)
      fail($sformatf("%s: IRQ_STATUS %08h, bits %08h expected%s", what, status, expected, inverted()));
    if ((status & forbidden) != 0)
      fail($sformatf("%s: IRQ_STATUS %08h has bits %08h set", what, status, status & forbidden));
    note($sformatf("%s: IRQ_N fell %0d ns after arming, IRQ_STATUS %08h", what,
                   irq_low_at < 0 ? -1 : (irq_low_at - irq_armed_at) / 1000, status));

    // A bad input enables the set bits again behind the testbench's back, so IRQ_N falls while the
    // testbench holds IRQ_ENABLE at zero.
    if (bad("IRQ_ENABLE_ZERO")) begin
      spi.write_word(RegIrqEnable, 32'd0);
      irq_mask = '0;
      spi.write_word(RegIrqEnable, status);
    end

    // A bad input leaves the status and the enable as they are through the IRQ_N check
    kept = bad("IRQ_CLEARED");
    if (!kept) begin
      spi.write_word(RegIrqEnable, 32'd0);
      irq_mask = '0;
      spi.write_word(RegIrqStatus, 32'hFFFF_FFFF);
    end
    #(Microsecond);
    if (irq_n !== 1'b1)
      fail($sformatf("%s: IRQ_N low after IRQ_STATUS was cleared", what));
    if (kept) begin
      spi.write_word(RegIrqEnable, 32'd0);
      irq_mask = '0;
      spi.write_word(RegIrqStatus, 32'hFFFF_FFFF);
    end
  endtask

  task automatic arm(input logic [31:0] mask);
    irq_arm(mask);
    irq_armed_at = $time;
  endtask

  function automatic logic [31:0] bit_of(input int n);
    return 32'd1 << n;
  endfunction

  task automatic expect_status_bit(input int position, input logic value, input string what);
    logic [31:0] status;
    spi.read_word(RegStatus, status);
    value ^= bad($sformatf("STATUS_BIT%0d", position));
    if (status[position] !== value)
      fail($sformatf("%s: STATUS %08h, bit %0d should be %0d", what, status, position, value));
  endtask

  // Waits for the reference edge of a due tick with three plus three frames on each port
  task automatic wait_three_three();
    do begin
      @(posedge ref_48k);
      #(Microsecond / 10);
    end while (tick_count % 3 != 0);
  endtask

  // A commit is written so that CS# rises neither in the last 1.5 us before a tick nor in the first
  // 0.5 us after one, so the model and the chip take it at the same tick.
  task automatic commit_clear_of_ticks();
    longint finish;
    longint tick_at;
    finish = $time + WriteTime + 300000;
    if (last_ref_edge >= 0) begin
      tick_at = last_ref_edge - RefDelay;
      while (tick_at < finish - 500000) tick_at += TickPeriod;
      if (finish > tick_at - 1500000)
        #(tick_at + 600000 - finish);
    end
    spi.write_word(RegFlowCommit, 32'd1);
    aoip_commit($time);
  endtask

  // Host shadow words of one flow, from the model
  task automatic write_flow_words(input int flow, input int first, input int count);
    logic [31:0] words [$];
    for (int w = first; w < first + count; w++)
      words.push_back(aoip_flow_word(flow, w));
    spi.write_burst(RegFlowShadow + 16'(16 * flow + first), words);
  endtask

  task automatic rx_counter(input int port, input logic [15:0] offset, output logic [31:0] value);
    spi.read_word(RegRxMac + 16'(16 * port) + offset, value);
  endtask

  // AUDIO CLOCK
  task automatic case_audio_stop();
    arm(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed) | bit_of(IrqClockLost));
    wait_us(SettleUs);
    stage = "audio clock stopped";
    jitter.stop();
    wait_us(outage_us / 2);
    expect_status_bit(2, 1'b0, "audio clock stopped");
    expect_status_bit(5, 1'b0, "audio clock stopped");
    wait_us(outage_us - outage_us / 2);
    jitter.start();
    aoip_return("the audio clock stop", 3, $time, resume_limit);
    stage = "audio clock returned";
    wait_us(recover_us);
    irq_check(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed) | bit_of(IrqClockLost),
              bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqSlip) | bit_of(IrqStale), "audio clock stop");
    frames_floor = 64 * (recover_us + 400) / 1000;
  endtask

  // Four stops of different lengths with short runs between, the last return timed for the resume
  task automatic case_audio_flaps();
    int stops [4] = '{60, 25, 150, 400};
    int runs  [4] = '{250, 400, 120, 0};
    arm(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed) | bit_of(IrqClockLost));
    wait_us(SettleUs);
    for (int n = 0; n < 4; n++) begin
      stage = $sformatf("audio clock flap %0d", n + 1);
      jitter.stop();
      wait_us(stops[n]);
      jitter.start();
      if (n == 3) aoip_return("the fourth audio clock flap", 3, $time, resume_limit);
      wait_us(runs[n]);
    end
    stage = "after the flaps";
    wait_us(recover_us);
    irq_check(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed) | bit_of(IrqClockLost),
              bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqSlip) | bit_of(IrqStale), "audio clock flaps");
    frames_floor = 64 * (recover_us + 400) / 1000;
  endtask

  // Audio domain held by CONTROL with its clock running: a loss and a resume, never a lost clock
  task automatic case_audio_reset();
    arm(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed) | bit_of(IrqClockLost));
    wait_us(SettleUs);
    stage = "audio reset";
    control_write(bit_of(ControlAudio));
    wait_us(outage_us / 2);
    expect_status_bit(2, 1'b1, "audio reset");
    expect_status_bit(5, 1'b0, "audio reset");
    wait_us(outage_us - outage_us / 2);
    control_write(32'd0);
    aoip_return("the audio reset", 3, $time, resume_limit);
    stage = "after the audio reset";
    wait_us(recover_us);
    irq_check(bit_of(IrqAudioLost) | bit_of(IrqAudioResumed),
              bit_of(IrqClockLost) | bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqSlip), "audio reset");
    frames_floor = 64 * (recover_us + 400) / 1000;
  endtask

  // RECEIVE CLOCKS
  // The port is told to the model as coming back 8 us ahead of its clock, so a scan that sees the link
  // rise in its middle finds its packets expected.
  task automatic case_rxc_stop();
    for (int port = 0; port < 2; port++) begin
      arm(bit_of(IrqLink0 + port) | bit_of(IrqClockLost));
      wait_us(port == 0 ? SettleUs : 300);
      stage = $sformatf("rx%0d clock stopped", port);
      port_change(port, 0, 15 * Microsecond);
      if (port == 0) phy0.rx_running = 0;
      else           phy1.rx_running = 0;
      wait_us(outage_us / 2);
      expect_status_bit(3 + port, 1'b0, stage);
      expect_status_bit(6 + port, 1'b0, stage);
      wait_us(outage_us - outage_us / 2);
      port_change(port, 1, 60 * Microsecond);
      wait_us(8);
      if (port == 0) phy0.rx_running = 1;
      else           phy1.rx_running = 1;
      aoip_return($sformatf("the rx%0d clock stop", port), 1 << port, $time, resume_limit);
      stage = $sformatf("rx%0d clock returned", port);
      wait_us(recover_us);
      irq_check(bit_of(IrqLink0 + port) | bit_of(IrqClockLost),
                bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqLink0 + 1 - port), stage);
      allow_discard[port] = 1;
    end
    frames_floor = 64 * (2 * recover_us) / 1000;
  endtask

  // LINK LOSS
  // In-band status down at the reference edge of a three plus three tick, when that batch is built
  task automatic case_link_loss();
    logic [31:0] value;
    arm(bit_of(IrqLink0));
    wait_us(SettleUs);
    wait_three_three();
    stage = "port 0 link down";
    phy0.link_up = 0;
    port_change(0, 0, 2 * Microsecond);
    wait_us(outage_us / 2);
    port_register(0, PortStatus, value);
    if (value[0] !== bad("PORT_STATUS_DOWN"))
      fail($sformatf("PORT_STATUS 0 reads %08h with the link down", value));
    wait_us(outage_us - outage_us / 2);
    // The in-band status shows only between frames, and the PHY may start a transit frame of up to
    // 1,600 bytes (12.9 us) as the link returns, so the chip can see the link that much later.
    port_change(0, 1, 24 * Microsecond);
    wait_us(8);
    phy0.link_up = 1;
    aoip_return("the port 0 link loss", 1, $time, resume_limit);
    stage = "port 0 link up";
    wait_us(recover_us);
    irq_check(bit_of(IrqLink0), bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqLink0 + 1), "link loss");
    port_register(0, PortDiscarded, value);
    if ((value == 0) != expect_wrong)
      fail($sformatf("FRAMES_DISCARDED 0 reads %0d after a link loss at a three plus three tick%s", value, inverted()));
    note($sformatf("port 0 discarded %0d built frames at the link loss", value));
    allow_discard[0] = 1;
    frames_floor = 64 * recover_us / 1000;
  endtask

  // HOST RESETS OF ONE DOMAIN
  // tx: the port goes down from the write, and the frame on the wire may be cut. The model is told of
  // the return before the release write starts, since the write takes effect only at its end.
  task automatic reset_tx(input int port);
    logic [31:0] discarded;
    stage = $sformatf("tx%0d reset", port);
    port_change(port, 0, 12 * Microsecond);
    if (!no_cut_allowance) begin
      aoip_cuts_allowed(port, 1);
      if (port == 0) begin phy0.cut_allowed = 1; phy0.timing_waived = 1; end
      else           begin phy1.cut_allowed = 1; phy1.timing_waived = 1; end
    end
    control_write(bit_of(ControlTx0 + port));
    wait_us(hold_us);
    if (port == 0) begin phy0.cut_allowed = 0; phy0.timing_waived = 0; end
    else           begin phy1.cut_allowed = 0; phy1.timing_waived = 0; end
    aoip_cuts_allowed(port, 0);
    port_change(port, 1, 20 * Microsecond);
    control_write(32'd0);
    aoip_return($sformatf("the tx%0d reset", port), 1 << port, $time, resume_limit);
    stage = $sformatf("after the tx%0d reset", port);
    wait_us(recover_us);
    port_register(port, PortDiscarded, discarded);
    note($sformatf("tx%0d reset: FRAMES_DISCARDED %0d, %0d frames cut on the wire", port, discarded,
                   port == 0 ? phy0.cut_frames : phy1.cut_frames));
    allow_discard[port] = 1;
    sent_slack[port] += 3;
  endtask

  // rx: a long frame is arriving when the reset asserts and must be counted cut. A probe frame starts
  // on the first falling RXC edge after the release and must be received good.
  task automatic reset_rx(input int port);
    logic [31:0] good_before, cut_before, good_after, cut_after;
    arm(bit_of(IrqLink0 + port));
    rx_counter(port, RxGood, good_before);
    rx_counter(port, RxCut, cut_before);
    stage = $sformatf("rx%0d reset", port);
    port_change(port, 0, 12 * Microsecond);
    fork
      begin
        #(WriteTime - 5 * Microsecond);
        if (port == 0) phy0.send_probe(1500);
        else           phy1.send_probe(1500);
      end
    join_none
    control_write(bit_of(ControlRx0 + port));
    wait_us(hold_us);
    port_change(port, 1, 20 * Microsecond);
    fork
      begin
        if (port == 0) @(posedge dut.u_clock_reset.rst_rx0_n);
        else           @(posedge dut.u_clock_reset.rst_rx1_n);
        if (port == 0) phy0.send_probe(128);
        else           phy1.send_probe(128);
        note($sformatf("rx%0d released, probe frame started", port));
        wait_us(5);
        // A bad input sends the second probe to an address nobody holds, so the switch floods it
        if (port == 0) phy0.send_probe(128, bad("PROBE_FORWARDED"));
        else           phy1.send_probe(128, 1'b0);
      end
    join_none
    control_write(32'd0);
    aoip_return($sformatf("the rx%0d reset", port), 1 << port, $time, resume_limit);
    stage = $sformatf("after the rx%0d reset", port);
    wait_us(recover_us);
    rx_counter(port, RxGood, good_after);
    rx_counter(port, RxCut, cut_after);
    // The frame that starts with the release may find the crossing not yet running, and is then dropped
    // uncounted. The one 5 us later must be received.
    if ((good_after - good_before != 1 && good_after - good_before != 2) != expect_wrong)
      fail($sformatf("rx%0d reset: RX_GOOD went from %0d to %0d, two probe frames sent after the release%s",
                     port, good_before, good_after, inverted()));
    note($sformatf("rx%0d reset: the frame starting with the release was %s", port,
                   good_after - good_before == 2 ? "received good" : "dropped uncounted"));
    if ((cut_after - cut_before != 1) != expect_wrong)
      fail($sformatf("rx%0d reset: RX_CUT went from %0d to %0d, one frame was arriving at the reset%s",
                     port, cut_before, cut_after, inverted()));
    irq_check(bit_of(IrqLink0 + port), bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqLink0 + 1 - port),
              stage);
    allow_discard[port] = 1;
  endtask

  // hram: the trace unit loses READY while held and regains it once the HyperRAM is initialised again,
  // about 150 us after the release, and every other domain is left alone
  task automatic reset_hram();
    logic [31:0] status;
    stage = "hram reset";
    control_write(bit_of(ControlHram));
    wait_us(hold_us);
    spi.read_word(16'h0A02, status);
    if (status[4] !== bad("READY_HELD"))
      fail($sformatf("TRACE_STATUS %08h with the hram domain held, READY expected clear", status));
    control_write(32'd0);
    stage = "after the hram reset";
    wait_us(500);
    spi.read_word(16'h0A02, status);
    if (status[4] !== !bad("READY_AFTER"))
      fail($sformatf("TRACE_STATUS %08h 500 us after the hram reset, READY expected", status));
  endtask

  task automatic case_reset_ports();
    wait_us(SettleUs);
    reset_tx(0);
    reset_tx(1);
    reset_rx(0);
    reset_rx(1);
    reset_hram();
    frames_floor = 64 * (4 * recover_us) / 1000;
  endtask

  // CORE RESET
  // The timebase restarts, so ticks are not reported until the first one after the release. Every flow
  // is inactive afterwards, and the host writes each enabled flow's control word again and commits.
  task automatic case_reset_core();
    logic [31:0] value;
    longint      committed;
    arm(bit_of(IrqAudioResumed));
    wait_us(SettleUs);
    stage = "core reset";
    aoip_core_reset(1, $time);
    if (!no_cut_allowance) begin
      for (int port = 0; port < 2; port++) aoip_cuts_allowed(port, 1);
      phy0.cut_allowed = 1; phy0.timing_waived = 1;
      phy1.cut_allowed = 1; phy1.timing_waived = 1;
    end
    tick_hold = 1;
    in_core_reset = 1;

    // The write is timed to take effect halfway through the low half of the reference, where the
    // timebase's reset value (high) makes a rising edge that the audio domain, still running, sees.
    @(posedge ref_48k);
    #(8500 * 1000);
    control_write(bit_of(ControlCore));
    wait_us(hold_us / 2);
    spi.read_word(RegFlowStatus, value);
    if (value !== 32'(bad("FLOW_STATUS_IN_RESET")))
      fail($sformatf("FLOW_STATUS reads %08h while the core is in reset, zero expected", value));
    wait_us(hold_us - hold_us / 2);
    phy0.cut_allowed = 0; phy0.timing_waived = 0;
    phy1.cut_allowed = 0; phy1.timing_waived = 0;
    for (int port = 0; port < 2; port++) aoip_cuts_allowed(port, 0);
    control_write(32'd0);
    tick_count = -1;
    tick_hold  = 0;
    aoip_core_reset(0, $time);
    in_core_reset = 0;

    // First access after the release: every flow inactive, no commit outstanding
    spi.read_word(RegFlowStatus, value);
    if ((value[16] !== 1'b1 || value[0] !== 1'b0) != expect_wrong)
      fail($sformatf("FLOW_STATUS reads %08h after the core reset, no active flow and no request expected%s", value,
                     inverted()));
    note($sformatf("FLOW_STATUS reads %08h in the first access after the core reset", value));

    stage = "commit after the core reset";
    for (int flow = 0; flow < 256; flow++)
      if (aoip_flow_word(flow, 0) & 1)
        write_flow_words(flow, 0, 1);
    committed = $time;
    commit();
    aoip_return("the core reset, from the commit", 3, committed, ActivationLimit);
    stage = "after the core reset";
    wait_us(recover_us);
    irq_check(bit_of(IrqAudioResumed), bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqSlip), "core reset");
    allow_discard[0] = 1;
    allow_discard[1] = 1;
    sent_slack[0] += 3;
    sent_slack[1] += 3;
    frames_floor = 64 * (recover_us - 2000) / 1000;
  endtask

  // OVERLOAD AND RE-COMMIT
  // Port 0's twenty first flows become 48 x 8 at offset 0, due together once every 48 ticks
  task automatic case_overload();
    logic [31:0] value;
    arm(bit_of(IrqOverload0) | bit_of(IrqLate0));
    wait_us(SettleUs);
    stage = "overload";
    for (int flow = 0; flow < 20; flow++) begin
      aoip_flow_field(flow, 2, 48);
      aoip_flow_field(flow, 3, 8);
      aoip_flow_field(flow, 4, 0);
      write_flow_words(flow, 0, 1);
    end
    aoip_late_allowed(0, longint'(late_allowance_us) * Microsecond);
    commit_clear_of_ticks();
    wait_us(recover_us);
    irq_check(bit_of(IrqOverload0) | bit_of(IrqLate0), bit_of(IrqOverload0 + 1) | bit_of(IrqLate0 + 1), "overload");
    port_register(0, PortOverload, value);
    note($sformatf("OVERLOAD 0 reads %08h, the scoreboard saw %0d late frames on port 0", value,
                   aoip_port_stat(0, 3)));
    expect_late[0]     = 1;
    expect_overload[0] = 1;
    frames_floor = 64 * recover_us / 1000;
  endtask

  // A live 6 x 8 flow becomes 48 x 8 while its next packet waits, others change packet time, channels,
  // offset or header fields, a 48 x 4 flow is removed to make room, and one commit is refused. The second
  // commit turns some back.
  task automatic case_recommit();
    logic [31:0] value;
    arm(bit_of(IrqRefused));
    wait_us(SettleUs);
    stage = "first re-commit";
    aoip_flow_field(0, 2, 48);
    aoip_flow_field(0, 4, 2);
    write_flow_words(0, 0, 1);
    aoip_flow_field(21, 0, 0);
    write_flow_words(21, 0, 1);
    aoip_flow_field(1, 2, 12);
    aoip_flow_field(1, 3, 4);
    aoip_flow_field(1, 4, 5);
    write_flow_words(1, 0, 1);
    aoip_flow_field(20, 2, 6);
    aoip_flow_field(20, 3, 8);
    aoip_flow_field(20, 4, 2);
    write_flow_words(20, 0, 1);
    aoip_flow_field(140, 5, 98);
    aoip_flow_field(140, 6, 10);
    aoip_flow_field(140, 7, 40);
    write_flow_words(140, 1, 1);
    aoip_flow_field(5, 2, 7);
    write_flow_words(5, 0, 1);
    commit_clear_of_ticks();
    wait_us(recover_us);
    spi.read_word(RegFlowError, value);
    if ((value !== 32'h8000_0005) != expect_wrong)
      fail($sformatf("FLOW_ERROR reads %08h after a commit of P = 7 for flow 5, 80000005 expected%s", value, inverted()));
    spi.write_word(RegFlowError, 32'h8000_0000);

    stage = "second re-commit";
    aoip_flow_field(0, 2, 6);
    aoip_flow_field(0, 4, 0);
    write_flow_words(0, 0, 1);
    aoip_flow_field(140, 7, 16);
    write_flow_words(140, 1, 1);
    commit_clear_of_ticks();
    wait_us(recover_us);
    irq_check(bit_of(IrqRefused), bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqOverload0)
              | bit_of(IrqOverload0 + 1), "re-commit");
    flow_error_final = 32'h0000_0005;
    frames_floor = 64 * (2 * recover_us) / 1000;
  endtask

  // SPI LOAD
  // Status reads, trim writes, and flow shadow writes with commits, back to back at 8 MHz
  task automatic case_spi_load();
    logic [31:0] value;
    int          flow = 3;
    int          rounds = 0;
    int          trims [4] = '{0, 200, 0, -200};
    longint      stop_at = $time + longint'(traffic_us) * Microsecond;
    stage = "SPI load";
    while ($time < stop_at) begin
      spi.read_word(RegStatus, value);
      if (value !== (StatusAllUp ^ 32'(bad("STATUS_SPI_LOAD"))))
        fail($sformatf("STATUS reads %08h under SPI load", value));
      spi.read_word(RegIrqStatus, value);
      spi.read_word(RegFlowState + 16'(16 * flow + 1), value);
      port_register(rounds % 2, PortFramesSent, value);
      spi.write_word(RegTimeTrim, 32'(trims[rounds % 4]) & 32'h00FF_FFFF);
      aoip_flow_field(flow, 7, (rounds / 2) % 2 == 0 ? 17 : 16);
      write_flow_words(flow, 1, 1);
      spi.read_word(RegFlowShadow + 16'(16 * flow + 1), value);
      if (bad("FLOW_RTP")) value ^= 32'h1;
      if (value !== 32'(aoip_flow_word(flow, 1)))
        fail($sformatf("flow %0d FLOW_RTP reads %08h under SPI load, written %08h", flow, value,
                       aoip_flow_word(flow, 1)));
      commit_clear_of_ticks();
      flow = (flow + 37) % 256;
      rounds++;
    end
    spi.write_word(RegTimeTrim, 32'd0);
    note($sformatf("%0d rounds of SPI load, %0d transactions", rounds, spi.transactions));
    frames_floor = 64 * traffic_us / 1000;
  endtask

  task automatic run_robust_case();
    robust_case = 1;
    void'($value$plusargs("outage_us=%d", outage_us));
    void'($value$plusargs("recover_us=%d", recover_us));
    void'($value$plusargs("hold_us=%d", hold_us));
    expect_wrong     = $test$plusargs("expect_wrong");
    no_cut_allowance = $test$plusargs("no_cut_allowance");
    void'($value$plusargs("late_allowance_us=%d", late_allowance_us));
    begin
      int value;
      if ($value$plusargs("resume_limit_us=%d", value)) resume_limit = longint'(value) * Microsecond;
      if ($value$plusargs("outage_shift_us=%d", value)) outage_shift = longint'(value) * Microsecond;
    end
    case (case_name)
      "audio_stop":  case_audio_stop();
      "audio_flaps": case_audio_flaps();
      "audio_reset": case_audio_reset();
      "rxc_stop":    case_rxc_stop();
      "link_loss":   case_link_loss();
      "reset_ports": case_reset_ports();
      "reset_core":  case_reset_core();
      "overload":    case_overload();
      "recommit":    case_recommit();
      "spi_load":    case_spi_load();
      default: fail($sformatf("no events for case %s", case_name));
    endcase
    stage = "traffic";
  endtask
