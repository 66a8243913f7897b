  // FULL-SIZE FRAMES, LINK LOSS AND JUMPS
  // Included inside tb_top after host_cases.svh, so every name of the testbench is in scope.
  localparam logic [15:0] RegTimeSetCtrl   = 16'h0104;
  localparam logic [15:0] GateAgeHost      = 16'h01;
  localparam logic [15:0] GateStatus       = 16'h03;
  localparam logic [15:0] GateHeadHost     = 16'h05;
  localparam logic [15:0] GatePtpUnfit     = 16'h0B;
  localparam logic [15:0] GateHostUnfit    = 16'h0F;
  localparam logic [15:0] GateTransitSent  = 16'h10;
  localparam logic [15:0] GateTransitUnfit = 16'h13;

  // Full-size frames a port a tick at the stated load, latest and earliest hand-over (Windows). A count
  // over a window of ticks may miss or gain up to one 12-tick pattern of three frames at its two ends.
  localparam real RateLatest   = 0.250;
  localparam real RateEarliest = 0.269;
  localparam int  RateSlack    = 3;

  // A head that never meets the start rule is dropped 25,001 to 25,004 cycles after it became the head
  localparam int UnfitFirst = 25_001;
  localparam int UnfitLast  = 25_004;

  // PTP waits, from the end of the HOST_TX_SEND write to the first preamble byte. Behind a host frame
  // that never starts a PTP frame waits at most a tick period for the window after the batch on the line,
  // with the copy and the egress latency on top (25 us). Behind a 1120-byte host frame the specification
  // gives 2,270 cycles from the head, and we add the copy of a 126-byte frame and 1 us for the write.
  localparam longint PtpWaitUnpushed = 25 * Microsecond;
  localparam longint PtpWaitPushed   = (2270 + 36) * CorePeriod + Microsecond;

  localparam logic [31:0] SsrcBase = 32'h4D41_0000;

  function automatic bit is_full_size_case(input string name);
    return name == "full_size_transit" || name == "host_full_size" || name == "link_down_worst"
        || name == "jump_transit";
  endfunction

  // DESIGN PROBES OF THESE CASES
  // The gate's queue strobes, gate_hold and the look-ahead, the scheduler's drops at dispatch and the
  // egress discards. The synthesized netlist (AOIP_NETLIST) keeps none of these nets. Without them
  // these cases fail in finish_run.
`ifdef AOIP_NETLIST
  `define AOIP_NO_CASE_PROBES
`endif
`ifdef AOIP_NO_PROBES
  `define AOIP_NO_CASE_PROBES
`endif
`ifdef AOIP_NO_CASE_PROBES
  wire        probe_core_clock    = 1'b0;
  wire        probe_tick          = 1'b0;
  wire        probe_tick_jump     = 1'b0;
  wire [1:0]  probe_gate_hold     = '0;
  wire [1:0]  probe_ptp_start     = '0;
  wire [1:0]  probe_host_start    = '0;
  wire [1:0]  probe_transit_start = '0;
  wire [1:0]  probe_host_head     = '0;
  wire [1:0]  probe_host_drop     = '0;
  wire [1:0]  probe_dispatch_drop = '0;
  wire [1:0]  probe_discarded     = '0;
  wire [15:0] probe_next_figure   = '0;
`else
  wire        probe_core_clock    = dut.u_core.clk_core;
  wire        probe_tick          = dut.u_core.tick;
  wire        probe_tick_jump     = dut.u_core.tick_jump;
  wire [1:0]  probe_gate_hold     = dut.u_core.gate_hold;
  wire [1:0]  probe_ptp_start     = dut.u_core.ptp_start;
  wire [1:0]  probe_host_start    = dut.u_core.host_start;
  wire [1:0]  probe_transit_start = dut.u_core.transit_start;
  wire [1:0]  probe_host_head     = dut.u_core.host_head_valid;
  wire [1:0]  probe_host_drop     = dut.u_core.host_drop;
  wire [1:0]  probe_dispatch_drop = dut.u_core.u_scheduler.dispatch_drop;
  wire [1:0]  probe_discarded     = dut.u_core.frame_discarded_valid;
  wire [15:0] probe_next_figure   = dut.u_core.gate_wire_cycles[0][1];   // port 0, due tick t + 1
`endif

  // CORE CYCLE MONITOR
  // Sampled at the falling core edge, where every flop of the cycle has settled. A decision in cycle c
  // shows as its queue's rd_start in c + 1, so it is judged against the holds of the cycle before. The
  // monitor runs in these cases only, so that the others pay nothing for it.
  longint core_cycle        = 0;
  bit     hold_before       [2];
  longint hold_stretch      [2] = '{-1, -1};   // bad input: gate_hold taken as high up to this cycle
  int     jump_hold_pulses  = 2;             // the gate's own hold lasts to this pulse after a jump
  int     pulses_after_jump = 100;
  bit     jump_hold         = 0;
  int     decisions         [2];
  int     held_decisions    [2];
  int     jump_held_decisions [2];
  longint hold_cycles       [2];
  longint hold_past_jump    [2];             // gate_hold high after the gate's own hold had ended
  bit     hold_stretch_asked = 0;

  bit     host_head_before  [2];
  bit     host_head_restart [2];
  longint host_head_cycle   [2];
  int     drop_distance     [2][$];   // host queue drops, cycles from the head's start
  longint host_drop_time    [2][$];

  longint count_before      = -1;
  longint pulse_last        = -1;
  longint jump_old_count    [$];
  longint jump_phase        [$];   // ps from the old count's last pulse to the jump pulse
  int     dispatch_drops    [2];
  int     egress_discards   [2];
  longint figure_tick       = -1;            // due tick whose port 0 figure is watched
  longint figure_max        = 0;
  longint figure_at_pulse   = -1;

  task automatic watch_core();
    forever begin
      @(negedge probe_core_clock);
      monitor_cycle();
    end
  endtask

  task automatic monitor_cycle();
    logic [2:0] starts;
    core_cycle++;
    for (int p = 0; p < 2; p++) begin
      starts = {probe_transit_start[p], probe_host_start[p], probe_ptp_start[p]};
      if (starts != 0) begin
        decisions[p]++;
        if (hold_before[p] || core_cycle - 1 <= hold_stretch[p]) begin
          held_decisions[p]++;
          if (held_decisions[p] <= 3)
            fail($sformatf("port %0d: non-audio decision (starts %03b) in a cycle with gate_hold high", p, starts));
        end
        if (jump_hold) begin
          jump_held_decisions[p]++;
          if (jump_held_decisions[p] <= 3)
            fail($sformatf("port %0d: non-audio decision (starts %03b) before the second pulse after a jump", p,
                           starts));
        end
      end

      // The hold of each jump, and a bad input that keeps it 10,000 cycles longer
      if (probe_gate_hold[p]) begin
        hold_cycles[p]++;
        if (!jump_hold) hold_past_jump[p]++;
      end
      if (hold_before[p] && !probe_gate_hold[p] && hold_stretch_asked && bad("GATE_HOLD_START"))
        hold_stretch[p] = core_cycle + 10_000;
      hold_before[p] = probe_gate_hold[p];

      // A host head begins in the cycle after a start or drop of its queue, or where it turns valid
      if (host_head_restart[p] || (probe_host_head[p] && !host_head_before[p]))
        host_head_cycle[p] = core_cycle;
      host_head_restart[p] = probe_host_start[p] || probe_host_drop[p];
      host_head_before[p]  = probe_host_head[p];
      if (probe_host_drop[p]) begin
        drop_distance[p].push_back(int'(core_cycle - host_head_cycle[p]));
        host_drop_time[p].push_back($time);
      end

      if (probe_dispatch_drop[p]) dispatch_drops[p]++;
      if (probe_discarded[p])     egress_discards[p]++;
    end

    // The gate decides nothing from a jump pulse to the second pulse after it, the pulses included
    if (probe_tick) begin
      if (probe_tick_jump) begin
        jump_old_count.push_back(count_before);
        jump_phase.push_back($time - pulse_last);
      end
      pulse_last = $time;
    end
    count_before = longint'(probe_media_count);
    if (probe_tick && probe_tick_jump)     pulses_after_jump = 0;
    else if (probe_tick && pulses_after_jump < 100) pulses_after_jump++;
    jump_hold = pulses_after_jump < jump_hold_pulses || (probe_tick && pulses_after_jump == jump_hold_pulses);

    // Port 0's figure of the watched tick while it is entry 1, and at the pulse that makes it entry 0
    if (figure_tick >= 0) begin
      if (longint'(probe_media_count) == figure_tick - 1 && longint'(probe_next_figure) > figure_max)
        figure_max = longint'(probe_next_figure);
      if (probe_tick && longint'(probe_media_count) == figure_tick) begin
        figure_at_pulse = longint'(probe_next_figure);
        figure_tick     = -1;
      end
    end
  endtask

  // WIRE LOG
  // Frames at the pins are taken from the wire log every 20 us: transit frames by length and time, audio
  // frames by due tick and sequence number.
  longint measure_from = -1;
  longint measure_to   = -1;
  int     transit_full      [2];   // full-size frames forwarded, seen at port p
  int     transit_untagged  [2];   // of which 1514 bytes without FCS
  int     transit_shorter   [2];
  int     window_full       [2];
  int     window_shorter    [2];
  int     due_count         [2][longint];
  bit     track_sequence    = 0;
  longint outage_down       = -1;   // port 0's frames before and after its outage
  longint outage_up         = -1;
  int     last_before       [int];
  int     first_after       [int];

  task automatic take_wire_frame(input int port, input wire_frame_t entry);
    int          length = entry.bytes.size();
    logic [31:0] ssrc;
    logic [31:0] stamp;
    int          flow;
    int          packet_time;
    if (entry.kind == 3) begin
      if (length >= 1514) begin
        transit_full[port]++;
        if (length == 1514) transit_untagged[port]++;
      end else begin
        transit_shorter[port]++;
      end
      if (measure_from >= 0 && entry.start >= measure_from && (measure_to < 0 || entry.start <= measure_to)) begin
        if (length >= 1514) window_full[port]++;
        else                window_shorter[port]++;
      end
      return;
    end
    if (entry.kind != 0 || length < 54) return;
    ssrc  = {entry.bytes[50], entry.bytes[51], entry.bytes[52], entry.bytes[53]};
    stamp = {entry.bytes[46], entry.bytes[47], entry.bytes[48], entry.bytes[49]};
    flow  = int'(ssrc - SsrcBase);
    if (flow < 0 || flow > 255) return;
    packet_time = (length - 54) / (3 * (flow % 128 < 16 ? 8 : 4));
    due_count[port][{tick_count[63:32], stamp + 32'(packet_time)}]++;
    if (port == 0 && track_sequence) begin
      if (outage_down < 0 || entry.start < outage_down)
        last_before[flow] = int'({entry.bytes[44], entry.bytes[45]});
      else if (outage_up >= 0 && entry.start > outage_up && !first_after.exists(flow))
        first_after[flow] = int'({entry.bytes[44], entry.bytes[45]});
    end
  endtask

  task automatic read_wire_log();
    forever begin
      wait_us(20);
      for (int port = 0; port < 2; port++)
        while (wire_log[port].size() > 0) take_wire_frame(port, wire_log[port].pop_front());
    end
  endtask

  // Packets of one port's stated load due at a tick
  function automatic int stated_batch(input longint due);
    int count = 0;
    for (int i = 0; i < 16; i++)  if ((due - 3 * i / 8) % 6 == 0) count++;
    for (int k = 0; k < 112; k++) if ((due - 3 * k / 7) % 48 == 0) count++;
    return count;
  endfunction

  function automatic int rate_bound(input real rate, input real ticks, input bit upper);
    return upper ? int'($ceil(rate * ticks)) + RateSlack : int'($floor(rate * ticks)) - RateSlack;
  endfunction

  // CASE: FULL-SIZE TRANSIT
  // Full-size frames only while the rate is measured, then every fourth frame shorter
  int measure_us = 3000;
  int mix_every  = 4;

  task automatic case_full_size_transit();
    stage = "full-size transit while every flow starts";
    short_every = 0;
    wait_us(SettleUs);
    stage = "full-size transit, rate window";
    measure_from = $time;
    wait_us(measure_us);
    measure_to = $time;
    stage = "full-size transit with shorter frames";
    short_every = mix_every;
    wait_us(traffic_us > measure_us + SettleUs ? traffic_us - measure_us - SettleUs : 0);
    frames_floor = 64 * traffic_us / 1000;
  endtask

  task automatic full_size_transit_checks();
    logic [31:0] value;
    real         ticks = real'(measure_to - measure_from) / real'(TickPeriod);
    int          low   = rate_bound(RateLatest, ticks, 0);
    int          high  = rate_bound(RateEarliest, ticks, 1);
    int          expected;
    if (bad("FULL_SIZE_RATE")) begin
      low  = rate_bound(0.30, ticks, 0);
      high = rate_bound(0.32, ticks, 1);
    end
    for (int port = 0; port < 2; port++) begin
      note($sformatf("port %0d: %0d full-size transit frames in %.1f ticks of the rate window, %.4f a tick, %0d to %0d allowed",
                     port, window_full[port], ticks, real'(window_full[port]) / ticks, low, high));
      if (window_full[port] < low || window_full[port] > high)
        fail($sformatf("port %0d: %0d full-size transit frames in %.1f ticks, %0d to %0d expected", port,
                       window_full[port], ticks, low, high));
      expected = window_shorter[port] + int'(bad("WINDOW_SHORTER"));
      if (expected > 0)
        fail($sformatf("port %0d: %0d shorter transit frames inside the rate window", port, expected));
      if (transit_shorter[port] == 0 || bad("MIX_NONE"))
        fail($sformatf("port %0d: no shorter transit frame forwarded in the mix", port));
      note($sformatf("port %0d: transit forwarded %0d of 1518 bytes, %0d of 1514 and %0d shorter (without FCS)",
                     port, transit_full[port] - transit_untagged[port], transit_untagged[port], transit_shorter[port]));

      gate_register(port, GateTransitSent, value);
      expected = seen_count[1 - port] + int'(bad("TRANSIT_SENT"));
      if (int'(value) != expected)
        fail($sformatf("port %0d: TRANSIT_SENT reads %0d, %0d transit frames seen at the pins", port, value, expected));
      gate_register(port, GateTransitUnfit, value);
      expected = int'(bad("TRANSIT_UNFIT"));
      if (int'(value) != expected)
        fail($sformatf("port %0d: TRANSIT_UNFIT reads %0d, %0d expected", port, value, expected));
      note($sformatf("port %0d: smallest audio margin %.3f us, %.3f us over 3 + 3 batches", port,
                     real'(aoip_port_stat(port, 6)) / 1.0e6, real'(aoip_port_stat(port, 7)) / 1.0e6));
    end
  endtask

  // CASE: FULL-SIZE HOST FRAMES AT THE ROW 14 LOAD
  localparam int HeadLimit = 25_000;

  task automatic gate_write(input int port, input logic [15:0] offset, input logic [31:0] value);
    spi.write_word(RegGate + 16'(64 * port) + offset, value);
  endtask

  int     host_rounds = 1;
  int     big_ids     [2][$];
  int     behind_ids  [2][$];
  int     fit_ids     [2][$];
  int     blocker_ids [2][$];
  int     unfit_drop  [2][$];   // index of each full-size frame's drop among the host queue drops
  longint ptp_unpushed_max [2];
  longint ptp_pushed_max   [2];

  // A PTP frame staged ahead and sent when the gate chooses the 1120-byte frame, as host_send builds it
  task automatic stage_ptp(input int port, input int length, output host_frame_t frame);
    logic [7:0]  bytes [$];
    logic [31:0] words [$];
    frame.id    = host_next_id++;
    frame.stamp = 1'b0;
    frame.tag   = frame.id & 8'hFF;
    push_bytes(bytes, 48'h01_1B_19_00_00_00, 6);
    for (int k = 3; k >= 0; k--) bytes.push_back(HostSource[8 * k +: 8]);
    bytes.push_back(8'h00);
    bytes.push_back(8'(port));
    push_bytes(bytes, PtpType, 2);
    for (int k = 3; k >= 0; k--) bytes.push_back(8'(frame.id >> (8 * k)));
    while (bytes.size() < length) bytes.push_back(8'(bytes.size() * 13 + frame.id));
    for (int w = 0; w < (length + 3) / 4; w++) words.push_back(pack_word(bytes, w));
    spi.write_burst(RegStaging, words);
    frame.bytes = bytes;
    host_tags[frame.id] = frame.tag;
  endtask

  // The 1120-byte frame waits behind a blocker with the head and age limits off while the PTP frame is
  // staged. An age limit between the two frames' ages then drops the blocker, and the PTP frame is sent
  // as the gate chooses the 1120-byte frame.
  task automatic host_pushed_round(input int port);
    host_frame_t ptp;
    longint      blocker_at;
    longint      fit_at;
    longint      chosen;
    logic [31:0] limit;
    stage = $sformatf("1120-byte host frame and PTP on port %0d", port);
    gate_write(port, GateHeadHost, 32'd0);
    gate_write(port, GateAgeHost, 32'd0);
    blocker_ids[port].push_back(host_next_id);
    host_send(port, 1, 1518, 1'b0);
    blocker_at = $time;
    fit_ids[port].push_back(host_next_id);
    host_send(port, 1, 1120, 1'b0);
    fit_at = $time;
    stage_ptp(port, 126, ptp);
    limit = 32'(($time - blocker_at + fit_at - blocker_at) / 2 / CorePeriod);
    host_wait_max[port][0] = 0;
    fork
      begin
        @(posedge probe_host_start[port]);
        chosen = $time;
      end
      begin
        gate_write(port, GateAgeHost, limit);
      end
    join
    ptp.queued = $time + WriteTime;
    host_expected[port][0].push_back(ptp);
    spi.write_word(RegHostTxSend, 32'd126 | 32'(port) << 12 | 32'(ptp.tag) << 16);
    host_queued[port][0]++;
    note($sformatf("port %0d: PTP frame sent %0d ns after the gate chose the 1120-byte frame", port,
                   (ptp.queued - chosen) / 1000));
    wait_us(150);
    if (host_wait_max[port][0] > ptp_pushed_max[port]) ptp_pushed_max[port] = host_wait_max[port][0];
    gate_write(port, GateAgeHost, 32'd100_000);
    gate_write(port, GateHeadHost, 32'(HeadLimit));
  endtask

  task automatic host_full_size_round(input int port);
    longint sent_at;
    stage = $sformatf("full-size host frame on port %0d", port);
    host_wait_max[port][0] = 0;
    unfit_drop[port].push_back(host_drop_time[port].size());
    big_ids[port].push_back(host_next_id);
    host_send(port, 1, 1518, 1'b0);
    sent_at = $time;
    for (int n = 0; n < 2; n++) begin
      behind_ids[port].push_back(host_next_id);
      host_send(port, 1, 100 + 40 * n, 1'b0);
    end
    for (int n = 0; $time < sent_at + 700 * Microsecond; n++)
      host_send(port, 0, n % 2 == 0 ? 126 : 90, 1'b0);
    wait_us(100);
    if (host_wait_max[port][0] > ptp_unpushed_max[port]) ptp_unpushed_max[port] = host_wait_max[port][0];

    host_pushed_round(port);
  endtask

  task automatic case_host_full_size();
    longint started = $time;
    wait_us(SettleUs);
    for (int round = 0; round < host_rounds; round++)
      for (int port = 0; port < 2; port++) host_full_size_round(port);
    frames_floor = 64 * int'(($time - started) / (1000 * Microsecond));
  endtask

  task automatic host_full_size_checks();
    logic [31:0] value;
    longint      limit;
    int          expected;
    bit          moved;
    string       names [2] = '{"PTP", "HOST"};
    expect_register(RegHostTxRefused, 32'(bad("HOST_REFUSED_ZERO")), "HOST_TX_REFUSED");
    for (int port = 0; port < 2; port++) begin
      // The full-size frames never leave and are dropped as unfit at the head limit, the blockers as aged
      foreach (big_ids[port][n])
        if (host_pin_time.exists(big_ids[port][n]) || (n == 0 && port == 0 && bad("FULL_SIZE_LEFT")))
          fail($sformatf("port %0d: full-size host frame %0d left at the pins", port, big_ids[port][n]));
      foreach (blocker_ids[port][n])
        if (host_pin_time.exists(blocker_ids[port][n]) || (n == 0 && port == 0 && bad("BLOCKER_LEFT")))
          fail($sformatf("port %0d: blocking host frame %0d left at the pins", port, blocker_ids[port][n]));
      gate_register(port, GateHostUnfit, value);
      expected = host_rounds + int'(bad("HOST_UNFIT"));
      if (int'(value) != expected)
        fail($sformatf("port %0d: HOST_UNFIT reads %0d, %0d expected", port, value, expected));
      expected = 2 * host_rounds + int'(bad("HOST_DROPS"));
      if (drop_distance[port].size() != expected)
        fail($sformatf("port %0d: %0d host queue drops seen at the gate, %0d expected", port,
                       drop_distance[port].size(), expected));
      moved = bad("UNFIT_TIME");
      foreach (unfit_drop[port][n]) begin
        int distance = unfit_drop[port][n] < drop_distance[port].size() ? drop_distance[port][unfit_drop[port][n]] : -1;
        note($sformatf("port %0d: full-size host frame dropped %0d cycles after it became the head", port, distance));
        if (distance < UnfitFirst + (moved ? 10 : 0) || distance > UnfitLast)
          fail($sformatf("port %0d: host head dropped %0d cycles after it became the head, %0d to %0d expected", port,
                         distance, UnfitFirst + (moved ? 10 : 0), UnfitLast));
      end

      // The frames behind it leave after the drop, and the 1120-byte frames leave
      moved = bad("BEHIND_LEFT");
      foreach (behind_ids[port][n])
        if (!host_pin_time.exists(behind_ids[port][n]) || (moved && n == 0))
          fail($sformatf("port %0d: host frame %0d behind the full-size frame never left", port, behind_ids[port][n]));
        else if (unfit_drop[port][n / 2] >= host_drop_time[port].size()
                 || host_pin_time[behind_ids[port][n]] < host_drop_time[port][unfit_drop[port][n / 2]]
                                                         + (n == 1 && port == 0 && bad("BEHIND_EARLY") ? Microsecond * 1000 : 0))
          fail($sformatf("port %0d: host frame %0d left before the full-size frame ahead of it was dropped", port,
                         behind_ids[port][n]));
      moved = bad("FIT_LEFT");
      foreach (fit_ids[port][n])
        if (!host_pin_time.exists(fit_ids[port][n]) || (moved && n == 0))
          fail($sformatf("port %0d: 1120-byte host frame %0d never left", port, fit_ids[port][n]));

      // PTP waits
      limit = bad("PTP_WAIT_UNPUSHED") ? Microsecond : PtpWaitUnpushed;
      if (ptp_unpushed_max[port] > limit)
        fail($sformatf("port %0d: a PTP frame waited %0d ns behind a full-size host frame, %0d ns allowed", port,
                       ptp_unpushed_max[port] / 1000, limit / 1000));
      limit = bad("PTP_WAIT_PUSHED") ? Microsecond : PtpWaitPushed;
      if (ptp_pushed_max[port] > limit)
        fail($sformatf("port %0d: a PTP frame waited %0d ns after a 1120-byte host frame, %0d ns allowed", port,
                       ptp_pushed_max[port] / 1000, limit / 1000));
      note($sformatf("port %0d: PTP frames waited at most %0d ns behind the full-size frames and %0d ns after the 1120-byte ones",
                     port, ptp_unpushed_max[port] / 1000, ptp_pushed_max[port] / 1000));

      // Counters against the pins
      for (int queue = 0; queue < 2; queue++) begin
        gate_register(port, queue == 0 ? GatePtpSent : GateHostSent, value);
        expected = host_seen[port][queue] + int'(bad($sformatf("%s_SENT", names[queue])));
        if (int'(value) != expected)
          fail($sformatf("port %0d: %s_SENT reads %0d, %0d frames seen at the pins", port, names[queue], value, expected));
        expected = host_wrong[port][queue] + int'(bad($sformatf("%s_FRAMES_WRONG", names[queue])));
        if (expected > 0)
          fail($sformatf("port %0d: %0d %s frames wrong at the pins", port, expected, names[queue]));
        gate_register(port, queue == 0 ? GatePtpAged : GateHostAged, value);
        expected = (queue == 0 ? 0 : host_rounds) + int'(bad($sformatf("%s_AGED", names[queue])));
        if (int'(value) != expected)
          fail($sformatf("port %0d: %s_AGED reads %0d, %0d expected", port, names[queue], value, expected));
        gate_register(port, queue == 0 ? GatePtpDiscarded : GateHostDiscarded, value);
        if (value != 32'(bad($sformatf("%s_DISCARDED", names[queue]))))
          fail($sformatf("port %0d: %s_DISCARDED reads %0d", port, names[queue], value));
      end
      gate_register(port, GatePtpUnfit, value);
      if (value != 32'(bad("PTP_UNFIT_ZERO")))
        fail($sformatf("port %0d: PTP_UNFIT reads %0d", port, value));
      note($sformatf("port %0d: %0d host and %0d PTP frames seen byte for byte, smallest audio margin %.3f us", port,
                     host_seen[port][1], host_seen[port][0], real'(aoip_port_stat(port, 6)) / 1.0e6));
    end
  endtask

  // CASE: LINK DOWN WITH EVERY ENTRY OF THE PORT QUEUED
  // Port 0's flows are committed again at offset 0, the 48-sample ones first and the 6-sample ones so that
  // their first packets meet at due tick T, and the link goes down after the scan of T - 1 has inserted all
  // 128 entries and before the first is dispatched. The offsets are then committed back while the link is
  // down, and it returns after every flow has taken them.
  int     down_delay_ns = 3500;
  longint worst_tick    = -1;
  longint sent_before   = 0;
  longint sent_after    = 0;
  longint discarded_before = 0;
  longint discarded_after  = 0;
  int     drops_at_return  = 0;
  int     discards_at_return = 0;

  task automatic commit_at(input longint tick);
    longint latest = tick - 1 - (bad("COMMIT_LATE") ? 1000 : 0);
    if (tick_count > latest)
      fail($sformatf("commit for tick %0d comes at tick %0d, after tick %0d", tick, tick_count, latest));
    wait (tick_count == tick - 1);
    wait_us(1);
    spi.write_word(RegFlowCommit, 32'd1);
    aoip_commit($time);
    note($sformatf("flows committed for tick %0d", tick));
  endtask

  task automatic set_port0_offsets(input int first, input int last, input bit stated);
    for (int i = first; i <= last; i++) begin
      aoip_flow_field(i, 4, !stated ? 0 : i < 16 ? 3 * i / 8 : 3 * (i - 16) / 7);
      write_flow_words(i, 0, 1);
    end
  endtask

  task automatic case_link_down_worst();
    logic [31:0] value;
    longint      base;
    longint      down_at;
    longint      latest;
    wait_us(SettleUs);

    stage = "port 0 offsets to 0";
    set_port0_offsets(16, 127, 0);
    base = (tick_count + 3) / 48 * 48 + 48;
    worst_tick = base + 96;
    commit_at(base);
    set_port0_offsets(0, 15, 0);
    commit_at(base + 84);

    wait (tick_count == worst_tick - 4);
    port_register(0, PortFramesSent, value);
    sent_before = longint'(value);
    port_register(0, PortDiscarded, value);
    discarded_before = longint'(value);

    // The link goes down after the scan of T - 1 and before its dispatch
    wait (longint'(probe_media_count) == worst_tick - 1);
    dispatch_drops[0]  = 0;
    egress_discards[0] = 0;
    figure_max         = 0;
    figure_tick        = worst_tick;
    #(longint'(down_delay_ns) * 1000);
    stage = "port 0 link down";
    phy0.link_up = 0;
    down_at = $time;
    outage_down = down_at;
    port_change(0, 0, 2 * Microsecond);
    note($sformatf("port 0 link down %0d ns after the pulse of tick %0d, 128 entries due at tick %0d", down_delay_ns,
                   worst_tick - 1, worst_tick));

    // The stated offsets come back while the link is down. The 48-sample flows take theirs at the scan of
    // T + 47, so that commit must come first.
    set_port0_offsets(16, 127, 1);
    latest = worst_tick + 45 - (bad("COMMIT_BACK_LATE") ? 100 : 0);
    if (tick_count > latest)
      fail($sformatf("offsets of port 0 committed back at tick %0d, after tick %0d", tick_count, latest));
    commit_clear_of_ticks();
    set_port0_offsets(0, 15, 1);
    commit_clear_of_ticks();
    if ($time > down_at + longint'(outage_us) * Microsecond - 10 * Microsecond || bad("OUTAGE_SHORT"))
      fail($sformatf("outage of %0d us too short for the commits of port 0", outage_us));
    wait_us(outage_us - 10 - int'(($time - down_at) / Microsecond));
    port_register(0, PortFramesSent, value);
    sent_after = longint'(value);
    port_register(0, PortDiscarded, value);
    discarded_after    = longint'(value);
    drops_at_return    = dispatch_drops[0];
    discards_at_return = egress_discards[0];
    port_change(0, 1, 10 * Microsecond);
    wait_us(8);
    phy0.link_up = 1;
    outage_up = $time;
    aoip_return("the port 0 link loss with every entry queued", 1, $time, resume_limit);
    stage = "port 0 link up";
    wait_us(recover_us);
    allow_discard[0]   = 1;
    expect_overload[0] = 1;
    frames_floor = 64 * recover_us / 1000;
  endtask

  task automatic link_down_worst_checks();
    logic [31:0] value;
    int          expected;
    int          broken = 0;
    int          missing = 0;
    note($sformatf("port 0: %0d entries dropped at dispatch and %0d built frames discarded while down, FRAMES_DISCARDED %0d to %0d, FRAMES_SENT %0d to %0d",
                   drops_at_return, discards_at_return, discarded_before, discarded_after, sent_before, sent_after));
    expected = 128 + int'(bad("WORST_DROPS"));
    if (drops_at_return != expected)
      fail($sformatf("port 0: %0d entries dropped at dispatch, all %0d of tick %0d expected", drops_at_return,
                     expected, worst_tick));
    expected = drops_at_return + discards_at_return + int'(bad("DISCARD_SUM"));
    if (int'(discarded_after - discarded_before) != expected)
      fail($sformatf("port 0: FRAMES_DISCARDED went up by %0d, %0d dropped at dispatch and %0d discarded", 
                     discarded_after - discarded_before, drops_at_return, discards_at_return));
    expected = 128 + int'(bad("BATCH_SUM"));
    if (int'(sent_after - sent_before) + drops_at_return + discards_at_return != expected)
      fail($sformatf("port 0: %0d started, %0d dropped and %0d discarded of the %0d entries of tick %0d",
                     sent_after - sent_before, drops_at_return, discards_at_return, expected, worst_tick));

    // The look-ahead figure of the tick falls back to zero by its pulse
    note($sformatf("port 0: look-ahead figure of tick %0d at most %0d cycles, %0d at its pulse", worst_tick, figure_max,
                   figure_at_pulse));
    expected = int'(bad("FIGURE_ZERO"));
    if (figure_at_pulse != longint'(expected))
      fail($sformatf("port 0: look-ahead figure of tick %0d reads %0d at its pulse, %0d expected", worst_tick,
                     figure_at_pulse, expected));
    port_register(0, PortOverload, value);
    if (value[31:16] != (16'(worst_tick) ^ 16'(bad("OVERLOAD_TICK"))))
      fail($sformatf("port 0: OVERLOAD reads %08h, tick %04h expected", value, 16'(worst_tick)));

    // Every flow of port 0 goes on with the next sequence number
    for (int flow = 0; flow < 128; flow++) begin
      if (!last_before.exists(flow) || !first_after.exists(flow)) begin
        missing++;
        continue;
      end
      if (16'(first_after[flow] - last_before[flow]) != 16'd1 || (flow == 0 && bad("SEQUENCE_STEP"))) begin
        broken++;
        if (broken <= 3)
          fail($sformatf("port 0 flow %0d: sequence %0d before the outage, %0d after it", flow, last_before[flow],
                         first_after[flow]));
      end
    end
    missing += int'(bad("SEQUENCE_MISSING"));
    if (missing > 0)
      fail($sformatf("port 0: %0d flows without a frame before or after the outage", missing));
    note($sformatf("port 0: %0d flows go on with the next sequence number, port 1 smallest margin %.3f us, %.3f us over 3 + 3 batches",
                   128 - broken - missing, real'(aoip_port_stat(1, 6)) / 1.0e6, real'(aoip_port_stat(1, 7)) / 1.0e6));
  endtask

  // CASE: FORWARD JUMPS UNDER FULL-SIZE TRANSIT
  // A time set loads the media count 40 cycles after TIME_SET_CTRL when its nanoseconds put a sample
  // boundary there. The write is started so that the jump lands a set time after a pulse, and the count
  // it leaves is taken at the jump pulse.
  localparam longint CtrlToLoad = 7_880_000;   // start of the TIME_SET_CTRL write to the load, measured

  int     jump_gap_us    = 1500;
  int     jump_repeat    = 1;
  int     jump_sizes     [2] = '{6, 20};
  longint jump_phases_ns [3] = '{9000, 2000, 15000};
  longint jump_to        [$];

  task automatic time_jump(input int size, input longint phase);
    logic [31:0] words [$];
    logic [31:0] status;
    longint      count;
    longint      target;
    longint      sample;
    longint      nanoseconds;
    longint      pulse;
    count = longint'(probe_media_count);
    wait (longint'(probe_media_count) != count);
    count  = longint'(probe_media_count);
    target = count + 2 + longint'(size);
    sample = target % 48000;
    if (sample == 0 || bad("SECOND_BOUNDARY"))
      fail($sformatf("jump to %0d lands on a second boundary", target));
    nanoseconds = (sample * 62500 - 2400 + 2) / 3;
    words.push_back(32'(target / 48000 >> 32));
    words.push_back(32'(target / 48000));
    words.push_back(32'(nanoseconds));
    spi.write_burst(RegTimeSetSecHi, words);
    if (bad("TIME_SET_LATE")) wait (longint'(probe_media_count) != count);
    if (longint'(probe_media_count) != count)
      fail($sformatf("time set for a jump to %0d written too late", target));
    wait (longint'(probe_media_count) == count + 1);
    pulse = $time;
    #(pulse + TickPeriod + phase * 1000 - CtrlToLoad - $time);
    jump_expected = target + longint'(bad("JUMP_LOAD"));
    spi.write_word(RegTimeSetCtrl, 32'd1);
    for (int port = 0; port < 2; port++) begin
      gate_register(port, GateStatus, status);
      if (status[1] != !bad("GATE_STATUS_HOLD"))
        fail($sformatf("port %0d: GATE_STATUS %08h just after a jump, hold expected", port, status));
    end
    wait_us(20);
    if (tick_count < target || jump_expected >= 0)
      fail($sformatf("no tick loaded media count %0d, at %0d", target, tick_count));
    jump_to.push_back(target);
    if (jump_old_count.size() == jump_to.size())
      note($sformatf("media count jumped from %0d to %0d, %0d ns after the pulse of %0d", jump_old_count[$], target,
                     jump_phase[$] / 1000, jump_old_count[$]));
  endtask

  task automatic case_jump_transit();
    logic [31:0] status;
    longint      started = $time;
    wait_us(SettleUs);
    if (bad_pending("JUMP_HOLD_START")) begin
      void'(bad("JUMP_HOLD_START"));
      jump_hold_pulses = 10;
    end
    for (int round = 0; round < jump_repeat; round++)
      foreach (jump_sizes[n]) begin
        stage = $sformatf("jump of %0d ticks", jump_sizes[n]);
        for (int port = 0; port < 2; port++) begin
          hold_cycles[port]    = 0;
          hold_past_jump[port] = 0;
        end
        time_jump(jump_sizes[n], jump_phases_ns[round % 3]);
        wait_us(jump_gap_us);
        spi.read_word(RegSlipCount, status);
        note($sformatf("SLIP_COUNT reads %0d after the jump to %0d", status, jump_to[$]));
        for (int port = 0; port < 2; port++) begin
          note($sformatf("port %0d: gate_hold high for %0d cycles after the jump, %0d of them after the gate's own hold",
                         port, hold_cycles[port], hold_past_jump[port]));
          if (hold_cycles[port] == 0 || (port == 0 && n == 0 && round == 0 && bad("HOLD_SEEN")))
            fail($sformatf("port %0d: gate_hold never rose after the jump of %0d ticks", port, jump_sizes[n]));
          gate_register(port, GateStatus, status);
          if (status[1] != bad("GATE_STATUS_FREE"))
            fail($sformatf("port %0d: GATE_STATUS %08h %0d us after a jump, no hold expected", port, status,
                           jump_gap_us));
        end
      end
    frames_floor = 32 * int'(($time - started) / (1000 * Microsecond));
  endtask

  // Every packet of the batch on the line at the jump leaves, because none of them is old enough for the
  // stale rule. So does every packet of the batch being built when the jump lands after the scan, which
  // ends within 296 cycles of the pulse. A jump inside the scan drops audio_valid, and the flows scanned
  // after it skip that batch.
  localparam longint ScanEnd = 300 * CorePeriod;

  task automatic jump_transit_checks();
    int expected;
    int seen;
    bit partial;
    if (jump_old_count.size() != jump_to.size() + int'(bad("JUMP_PULSES")))
      fail($sformatf("%0d jump pulses seen, %0d jumps made", jump_old_count.size(), jump_to.size()));
    foreach (jump_to[n])
      for (int port = 0; port < 2; port++)
        for (longint due = jump_old_count[n]; due <= jump_old_count[n] + 1; due++) begin
          expected = stated_batch(due) + int'(n == 0 && port == 0 && due == jump_old_count[n] && bad("OLD_FRAMES"));
          seen = due_count[port].exists(due) ? due_count[port][due] : 0;
          partial = due > jump_old_count[n] && jump_phase[n] < ScanEnd;
          note($sformatf("port %0d: %0d of %0d frames due at tick %0d of the count before the jump to %0d%s", port,
                         seen, expected, due, jump_to[n], partial ? ", the jump inside its scan" : ""));
          if (partial ? seen > expected : seen != expected)
            fail($sformatf("port %0d: %0d frames due at tick %0d before the jump to %0d, %0d expected", port, seen,
                           due, jump_to[n], expected));
        end
    for (int port = 0; port < 2; port++)
      note($sformatf("port %0d: %0d non-audio decisions, %0d under gate_hold, %0d inside the gate's jump hold, smallest margin %.3f us",
                     port, decisions[port], held_decisions[port], jump_held_decisions[port],
                     real'(aoip_port_stat(port, 6)) / 1.0e6));
  endtask

  // DISPATCH
  task automatic run_full_size_case();
    void'($value$plusargs("measure_us=%d", measure_us));
    void'($value$plusargs("mix_every=%d", mix_every));
    void'($value$plusargs("rounds=%d", host_rounds));
    void'($value$plusargs("outage_us=%d", outage_us));
    void'($value$plusargs("recover_us=%d", recover_us));
    void'($value$plusargs("down_delay_ns=%d", down_delay_ns));
    void'($value$plusargs("jump_gap_us=%d", jump_gap_us));
    void'($value$plusargs("jump_repeat=%d", jump_repeat));
    hold_stretch_asked = bad_pending("GATE_HOLD_START");
    wire_logging[0] = 1;
    wire_logging[1] = 1;
    track_sequence  = case_name == "link_down_worst";
    fork
      watch_core();
      read_wire_log();
    join_none
    case (case_name)
      "full_size_transit": case_full_size_transit();
      "host_full_size":    case_host_full_size();
      "link_down_worst":   case_link_down_worst();
      "jump_transit":      case_jump_transit();
      default: fail($sformatf("no events for case %s", case_name));
    endcase
    stage = "traffic";
  endtask

  // Run after the drain, when the counters have settled and the wire log is read
  task automatic full_size_checks();
    wait_us(40);
    stage = "full-size checks";
    case (case_name)
      "full_size_transit": full_size_transit_checks();
      "host_full_size":    host_full_size_checks();
      "link_down_worst":   link_down_worst_checks();
      "jump_transit":      jump_transit_checks();
      default: ;
    endcase
  endtask
