  // VLAN TAGS AND PRIORITY
  // Included inside tb_top after full_size_cases.svh, so every name of the testbench is in scope.
  localparam logic [15:0] RegPcpClass        = 16'h0609;
  localparam logic [15:0] RegVlanMember      = 16'h3000;
  localparam logic [15:0] SwitchPortVlan     = 16'h0D;
  localparam logic [15:0] SwitchIngressDrops = 16'h0E;
  localparam logic [15:0] SwitchPortDrops    = 16'h0F;
  localparam logic [15:0] SwitchHostDrops    = 16'h10;
  localparam logic [15:0] SwitchForwardHigh  = 16'h11;
  localparam logic [15:0] GateAgeHigh        = 16'h07;
  localparam logic [15:0] GateHighSent       = 16'h14;
  localparam logic [15:0] GateHighAged       = 16'h15;
  localparam logic [15:0] GateHighDiscarded  = 16'h16;
  localparam logic [15:0] GateHighUnfit      = 16'h17;
  localparam logic [15:0] GateLowUnfit       = 16'h13;
  localparam logic [15:0] GateBlocks         = 16'h19;
  localparam int          FlowVlanWord       = 10;
  localparam int          FlowStateTag       = 4;

  // Longest high-class wait at the head of its queue, 12,378 core cycles of 20 ns (specification, Windows,
  // High-class wait). +high_wait_limit_us replaces it.
  localparam longint HighHeadWait = 12_378 * 20_000;

  function automatic bit is_vlan_case(input string name);
    return name == "vlan_load" || name == "vlan_one_bank" || name == "vlan_recommit" || name == "two_classes"
        || name == "two_classes_host" || name == "membership" || name == "vlan_ptp" || name == "vlan_full";
  endfunction

  // LOOK-AHEAD PROBES
`ifdef AOIP_NO_CASE_PROBES
  wire [15:0] probe_entry_zero [2] = '{16'd0, 16'd0};
`else
  wire [15:0] probe_entry_zero [2] = '{dut.u_core.gate_wire_cycles[0][0], dut.u_core.gate_wire_cycles[1][0]};
`endif

  // Entry 0 of each port must reach zero in every tick period, once the 12 cycles of the shift are over
  bit     figure_watch     = 0;
  int     figure_periods   [2];
  int     figure_stuck     [2];
  longint figure_least     [2] = '{-1, -1};
  longint figure_worst     [2];
  realtime figure_worst_at [2];
  int     figure_cut       [2];
  int     figure_cycle     = 0;

  task automatic watch_figures();
    forever begin
      @(negedge probe_core_clock);
      if (probe_tick) begin
        for (int p = 0; p < 2; p++) begin
          // A jump pulse cuts its period short, and the frames still due then belong to the earlier count
          if (figure_least[p] >= 0 && probe_tick_jump) begin
            figure_cut[p]++;
          end else if (figure_least[p] >= 0) begin
            figure_periods[p]++;
            if (figure_least[p] > 0) begin
              figure_stuck[p]++;
              if (figure_least[p] > figure_worst[p]) begin
                figure_worst[p]    = figure_least[p];
                figure_worst_at[p] = $realtime;
              end
            end
          end
          figure_least[p] = -1;
        end
        figure_cycle = 0;
      end else if (figure_cycle < 13) begin
        figure_cycle++;
      end else begin
        for (int p = 0; p < 2; p++)
          if (figure_least[p] < 0 || longint'(probe_entry_zero[p]) < figure_least[p])
            figure_least[p] = longint'(probe_entry_zero[p]);
      end
    end
  endtask

  // FLOW TAGS
  // The model's tagged load has every flow of port 0 tagged and port 1 in thirds: tagged, VID 0 and
  // untagged. The one-bank case takes the same tags on the one-bank map, and the two-class cases tag
  // every flow of port 1.
  task automatic set_flow_tag(input int flow, input bit tag_present, input int pcp, input int vid);
    aoip_flow_field(flow, 8, int'(tag_present));
    aoip_flow_field(flow, 9, pcp);
    aoip_flow_field(flow, 10, vid);
  endtask

  task automatic vlan_flow_tags();
    if (case_name == "vlan_one_bank")
      for (int flow = 0; flow < 256; flow++)
        set_flow_tag(flow, flow < 128 || flow % 3 != 2, flow < 128 || flow % 3 == 0 ? 5 : 6,
                     flow < 128 ? 100 : flow % 3 == 0 ? 101 : 0);
    if (case_name == "two_classes" || case_name == "two_classes_host")
      for (int flow = 128; flow < 256; flow++)
        set_flow_tag(flow, 1, 5, 101);
  endtask

  // FLOW_STATE bit 4 against the tag of the model's configuration
  task automatic check_flow_tags(input int flows [$], input string when);
    logic [31:0] value;
    bit          expected;
    foreach (flows[n]) begin
      spi.read_word(RegFlowState + 16'(16 * flows[n]), value);
      expected = aoip_flow_word(flows[n], FlowVlanWord) >> 16 & 1;
      if (n == 0) expected ^= bad("FLOW_STATE_TAG");
      if (value[FlowStateTag] !== expected)
        fail($sformatf("flow %0d: FLOW_STATE %08h %s, tag bit %0d expected", flows[n], value, when, expected));
    end
  endtask

  // TRANSIT PAUSE
  // Register changes that alter forwarding are made with the PHY models' streams empty, so that each
  // frame meets one set of rules.
  task automatic transit_pause();
    phy0.transit_on = 0;
    phy1.transit_on = 0;
    wait_stream_empty(0);
    wait_stream_empty(1);
    wait_us(10);
  endtask

  task automatic transit_resume();
    phy0.transit_on = 1;
    phy1.transit_on = 1;
  endtask

  task automatic switch_write(input logic [15:0] address, input logic [31:0] value);
    spi.write_word(address, value);
    if (aoip_switch_write(int'(address), int'(value)) == 0)
      fail($sformatf("the switch model takes no register at %04h", address));
  endtask

  // CASE: TAGGED STATED LOAD
  task automatic case_vlan_load();
    int flows [$] = '{0, 16, 127, 128, 129, 130, 144, 145, 146, 255};
    wait_us(SettleUs);
    check_flow_tags(flows, "under the tagged load");
    wait_us(traffic_us > SettleUs ? traffic_us - SettleUs : 0);
    frames_floor = -1;
  endtask

  // CASE: RE-COMMITS OF TAGS
  // Port 1's flows 128 (tagged), 129 (VID 0) and 130 (untagged) are 6 x 8, 144 (tagged), 145 (VID 0)
  // and 146 (untagged) 48 x 4. The first commit adds, changes and removes tags and refuses VID 4095 for
  // flow 5, the second turns some back and changes a tagged flow's size.
  int recommit_changed [$] = '{0, 5, 128, 129, 130, 144, 145, 146, 1};

  task automatic recommit_step(input string name);
    int seen_before [2];
    seen_before[0] = seen_count[0];
    seen_before[1] = seen_count[1];
    commit_clear_of_ticks();
    wait_us(recover_us);
    check_flow_tags(recommit_changed, $sformatf("after the %s", name));
    for (int port = 0; port < 2; port++)
      if (seen_count[port] == seen_before[port] || (port == 0 && bad("TRANSIT_AFTER")))
        fail($sformatf("no transit frame from port %0d forwarded after the %s", port, name));
  endtask

  task automatic case_vlan_recommit();
    logic [31:0] value;
    logic [31:0] kept;
    arm(bit_of(IrqRefused));
    wait_us(SettleUs);

    stage = "first tag re-commit";
    set_flow_tag(130, 1, 3, 300);
    set_flow_tag(146, 1, 7, 4094);
    set_flow_tag(128, 1, 2, 0);
    set_flow_tag(144, 1, 6, 1);
    set_flow_tag(129, 0, 0, 0);
    set_flow_tag(145, 0, 0, 0);
    set_flow_tag(0, 0, 0, 0);
    foreach (recommit_changed[n]) if (recommit_changed[n] != 5) write_flow_words(recommit_changed[n], FlowVlanWord, 1);
    // VID 4095 goes to the chip alone, the model keeps the flow as it is
    kept = aoip_flow_word(5, FlowVlanWord);
    spi.write_word(RegFlowShadow + 16'(16 * 5 + FlowVlanWord), 32'h0001_6FFF);
    recommit_step("first tag re-commit");
    spi.read_word(RegFlowError, value);
    if (value !== (32'h8000_0005 ^ 32'(bad("VID_REFUSED"))))
      fail($sformatf("FLOW_ERROR reads %08h after a commit of VID 4095 for flow 5, 80000005 expected", value));
    spi.write_word(RegFlowError, 32'h8000_0000);
    spi.write_word(RegFlowShadow + 16'(16 * 5 + FlowVlanWord), kept);

    stage = "second tag re-commit";
    set_flow_tag(0, 1, 4, 100);
    set_flow_tag(130, 0, 3, 300);
    set_flow_tag(146, 1, 7, 5);
    aoip_flow_field(1, 2, 12);
    aoip_flow_field(1, 3, 4);
    set_flow_tag(1, 1, 1, 77);
    foreach (recommit_changed[n]) if (recommit_changed[n] != 5) write_flow_words(recommit_changed[n], 0, 11);
    recommit_step("second tag re-commit");
    irq_check(bit_of(IrqRefused), bit_of(IrqLate0) | bit_of(IrqLate0 + 1) | bit_of(IrqOverload0)
              | bit_of(IrqOverload0 + 1), "tag re-commits");
    flow_error_final = 32'h0000_0005;
    frames_floor = 64 * (2 * recover_us) / 1000;
  endtask

  // CASE: TWO TRANSIT CLASSES
  // Port 0 receives a 1522-byte high-class frame every high_every-th frame and 64-byte low-class frames
  // between, at line rate, and forwards them to port 1, whose flows are all tagged. Port 1 receives none.
  task automatic case_two_classes();
    phy1.transit_load = 0;
    phy0.tag_mode     = 3;
    stage = "two transit classes";
    wait_us(traffic_us);
    frames_floor = 64 * traffic_us / 1000;
  endtask

  // A full-size host frame on port 1 behind 64-byte low-class transit frames at line rate
  int host_big_frames = 2;

  task automatic case_two_classes_host();
    phy1.transit_load = 0;
    phy0.tag_mode     = 3;
    phy0.high_every   = 1 << 30;
    stage = "full-size host frames behind short transit";
    wait_us(SettleUs);
    for (int n = 0; n < host_big_frames; n++) begin
      host_send(1, 1, 1518, 1'b0);
      wait_us(600);
    end
    wait_us(traffic_us > SettleUs + 600 * host_big_frames ? traffic_us - SettleUs - 600 * host_big_frames : 0);
    frames_floor = 64 * traffic_us / 1000;
  endtask

  // CASE: MEMBERSHIP
  // Each change is made with the transit streams empty, and the model's switch rule decides for every
  // frame sent after it whether the other port gets it and which counter it moves.
  int host_copies [2];

  task automatic send_explicit(input int port, input logic [7:0] destination [$], input int length,
                               input logic [15:0] tcis [$], input int forward, output int index);
    int number;
    if (port == 0) begin index = phy0.transit_index; phy0.make_transit_tagged(destination, length, tcis, forward, number); phy0.push_idle(12); end
    else           begin index = phy1.transit_index; phy1.make_transit_tagged(destination, length, tcis, forward, number); phy1.push_idle(12); end
  endtask

  // A broadcast with one tag, read back by the host where the rule gives it a copy
  task automatic send_broadcast(input int port, input logic [15:0] tci);
    trapped_t    frame;
    logic [7:0]  destination [$] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    logic [15:0] tcis [$] = '{tci};
    int          index;
    int          decision = aoip_switch_rule(port, 1, int'(tci), 3);
    send_explicit(port, destination, 100, tcis, 3, index);
    if (decision[1]) begin
      frame.number  = port == 0 ? phy0.transit_frame_number() : phy1.transit_frame_number();
      frame.kind    = 0;
      frame.has_tag = 1;
      frame.tci     = tci;
      frame.bytes   = port == 0 ? phy0.last_transit : phy1.last_transit;
      trapped[port].push_back(frame);
      trapped_sent[port]++;
      host_copies[port]++;
    end
  endtask

  task automatic member_write(input int vid, input logic [2:0] members);
    logic [31:0] value;
    switch_write(RegVlanMember + 16'(vid), 32'(members));
    spi.read_word(RegVlanMember + 16'(vid), value);
    if (value !== (32'(members) ^ 32'(vid == 4095 && bad("MEMBER_READBACK"))))
      fail($sformatf("VLAN_MEMBER %0d reads %08h, %0d written", vid, value, members));
  endtask

  task automatic port_vlan_write(input int port, input int pvid, input int pcp, input bit filtering);
    logic [31:0] value;
    logic [31:0] word = 32'(pvid) | 32'(pcp) << 13 | 32'(filtering) << 16;
    switch_write(RegSwitchPort + 16'(32 * port) + SwitchPortVlan, word);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchPortVlan, value);
    if (value !== (word ^ 32'(port == 1 && bad("PORT_VLAN_READBACK"))))
      fail($sformatf("PORT_VLAN %0d reads %08h, %08h written", port, value, word));
    note($sformatf("port %0d: PVID %0d, default PCP %0d, filtering %s", port, pvid, pcp, filtering ? "on" : "off"));
  endtask

  task automatic case_membership();
    logic [31:0] value;
    logic [7:0]  destination [$];
    logic [15:0] tcis [$];
    int          index;
    bit          found;
    int          phase_us = traffic_us / 8 > 200 ? traffic_us / 8 : 200;
    start_wallclock();
    stage = "membership reset values";
    expect_register(RegPcpClass, 32'h0000_00F0 ^ 32'(bad("PCP_CLASS")), "PCP_CLASS");
    for (int port = 0; port < 2; port++)
      expect_register(RegSwitchPort + 16'(32 * port) + SwitchPortVlan, 32'h0000_0001, $sformatf("PORT_VLAN %0d", port));
    expect_register(RegVlanMember + 16'd10, 32'd0, "VLAN_MEMBER 10");
    phy0.withheld_checked = 1;
    phy1.withheld_checked = 1;

    // Filtering off: VID 20 frames from port 0, which is no member of VID 20 later, are forwarded
    stage = "membership, filtering off";
    transit_pause();
    phy0.tag_mode = 1;
    phy0.tag_vid  = 20;
    phy1.tag_mode = 1;
    phy1.tag_vid  = 10;
    transit_resume();
    wait_us(phase_us);

    // Filtering on: VID 20 from port 0 is dropped at the ingress, VID 10 from port 1 forwarded
    stage = "membership, filtering on";
    transit_pause();
    member_write(10, 3'b011);
    member_write(20, 3'b010);
    member_write(30, 3'b111);
    member_write(4095, 3'b011);
    port_vlan_write(0, 10, 0, 1);
    port_vlan_write(1, 10, 0, 1);
    transit_resume();
    wait_us(phase_us);

    // Port 0 in VID 10 in all three kinds, so its sources are learned. Then a frame from one of port 0's
    // addresses enters port 1 in VID 40, where port 1 is no member: it is dropped and not learned, and
    // frames from port 1 to that address are still forwarded (review row 12). Those go in the high class,
    // because port 1's low-class stream leaves port 0's low-class queue full for up to its age limit.
    stage = "membership, no learning from a dropped frame";
    transit_pause();
    phy0.tag_mode = 2;
    phy0.tag_vid  = 10;
    transit_resume();
    wait_us(phase_us);
    transit_pause();
    destination = '{8'h02, 8'h54, 8'h52, 8'h00, 8'h00, 8'h09};
    tcis = '{16'h0028};
    phy1.source_override = '{8'h02, 8'h54, 8'h52, 8'h00, 8'h00, 8'h05};
    send_explicit(1, destination, 200, tcis, 1, index);
    phy1.source_override.delete();
    if (bad("LEARNED")) must_forward[1][index] = 1;
    wait_stream_empty(1);
    wait_us(5);
    destination = '{8'h02, 8'h54, 8'h52, 8'h00, 8'h00, 8'h05};
    tcis = '{16'hA00A};
    for (int n = 0; n < 4; n++) begin
      send_explicit(1, destination, 128, tcis, 1, index);
      must_forward[1][index] = 1;
    end
    wait_stream_empty(1);
    transit_resume();
    wait_us(phase_us);

    // Unequal PVIDs: port 0's untagged and VID 0 frames are withheld from port 1 (review row 13), and
    // forwarded again once the PVIDs are equal
    stage = "membership, unequal PVIDs";
    transit_pause();
    phy0.tag_vid = 0;
    port_vlan_write(1, 20, 0, 1);
    transit_resume();
    wait_us(phase_us);
    stage = "membership, equal PVIDs";
    transit_pause();
    port_vlan_write(1, 10, 0, 1);
    transit_resume();
    wait_us(phase_us);

    // Double tags: the outer tag decides. VID 4095 as any other VID, a member and then not.
    stage = "membership, double tags and VID 4095";
    transit_pause();
    destination.delete();
    tcis = '{16'hA028, 16'h000A};   // outer VID 40, no member
    for (int n = 0; n < 3; n++) send_explicit(0, destination, 120, tcis, 1, index);
    tcis = '{16'hA00A, 16'h0028};   // outer VID 10
    for (int n = 0; n < 3; n++) send_explicit(0, destination, 120, tcis, 1, index);
    tcis = '{16'h2FFF};
    for (int n = 0; n < 3; n++) send_explicit(0, destination, 120, tcis, 1, index);
    wait_stream_empty(0);
    wait_us(10);
    member_write(4095, 3'b000);
    for (int n = 0; n < 3; n++) send_explicit(0, destination, 120, tcis, 1, index);
    wait_stream_empty(0);
    wait_us(10);

    // Host member bit: a broadcast in VID 10 goes to port 1 alone, one in VID 30 to the host as well
    stage = "membership, host copies";
    for (int n = 0; n < 3; n++) begin
      send_broadcast(0, 16'h000A);
      send_broadcast(0, 16'h001E);
    end
    wait_stream_empty(0);
    wait_us(50);
    do read_trapped(found); while (found);

    // Filtering off again under traffic: port 0's VID 20 frames are forwarded once more
    stage = "membership, filtering off again";
    phy0.tag_mode = 1;
    phy0.tag_vid  = 20;
    port_vlan_write(0, 10, 0, 0);
    transit_resume();
    wait_us(phase_us);
    frames_floor = 64 * traffic_us / 1000;
  endtask

  // CASE: TAGGED PTP
  // Tagged and untagged PTP frames from the host with transmit timestamps, and received tagged and
  // untagged PTP frames with receive timestamps, on both ports
  task automatic case_vlan_ptp();
    bit found;
    start_wallclock();
    stage = "tagged PTP";
    trapped_kinds = 3;
    for (int n = 0; n < host_frames_per_port; n++)
      for (int port = 0; port < 2; port++) begin
        host_send_tci = n % 2 == 0 ? 16'hE00A : 16'h0000;
        host_send(port, 0, n % 4 < 2 ? 90 : 126, 1'b1);
        read_stamps(port);
      end
    host_send_tci = '0;
    for (int n = 0; n < host_rx_per_port; n++) begin
      send_trapped(0, 3 * n + (n % 2 == 0 ? 2 : 0));
      send_trapped(1, 3 * n + (n % 2 == 1 ? 2 : 0));
      do read_trapped(found); while (found);
    end
    host_drain();
    begin
      int aged [2][2] = '{'{0, 0}, '{0, 0}};
      host_checks(aged);
    end
    trapped_checks();
    frames_floor = 64 * traffic_us / 1000;
  endtask

  // CASE: EVERYTHING AT ONCE, TAGGED
  // The tagged load under line-rate full-size transit in both classes on both ports, tagged and untagged
  // PTP and host frames both ways, and a trace of port 0 in the middle
  task automatic case_vlan_full();
    int     words;
    int     aged [2][2] = '{'{0, 0}, '{0, 0}};
    longint finish = $time + longint'(traffic_us) * Microsecond;
    longint trace_start;
    phy0.tag_mode = 4;
    phy1.tag_mode = 4;
    start_wallclock();
    set_multicast_filter();
    stage = "tagged full";
    for (int port = 0; port < 2; port++) begin
      send_plan.push_back(send_plan_t'{port, 0, 90, 1'b1});
      send_plan.push_back(send_plan_t'{port, 1, 300, 1'b0});
      send_plan.push_back(send_plan_t'{port, 0, 126, 1'b1});
      trapped_plan.push_back(port);
    end
    host_send_tci      = 16'hE00A;
    host_tag_alternate = 1'b1;
    trace_start = $time + (finish - $time - longint'(trace_us) * Microsecond) / 2;
    host_service(trace_start, 1);
    trace_arm(trace_port);
    host_service($time + longint'(trace_us) * Microsecond, 1);
    trace_stop(words);
    trace_compare(trace_port, words, "");
    wire_log[0].delete();
    wire_log[1].delete();
    trace_read_back(words);
    host_service(finish, 1);
    host_send_tci = '0;
    stage = "host drain";
    host_drain();
    host_checks(aged);
    trapped_checks();
  endtask

  // DISPATCH
  task automatic run_vlan_case();
    int value;
    void'($value$plusargs("recover_us=%d", recover_us));
    void'($value$plusargs("host_frames=%d", host_frames_per_port));
    void'($value$plusargs("host_rx=%d", host_rx_per_port));
    void'($value$plusargs("host_big=%d", host_big_frames));
    void'($value$plusargs("trace_us=%d", trace_us));
    void'($value$plusargs("trace_port=%d", trace_port));
    // The wait limit holds where the high class is offered below its share of the line. The other cases
    // send it at line rate, where it queues and its queue refuses frames.
    if (case_name == "two_classes" || case_name == "two_classes_host") begin
      high_wait_limit = HighHeadWait;
      if ($value$plusargs("high_wait_limit_us=%d", value)) high_wait_limit = longint'(value) * Microsecond;
      if (bad("HIGH_WAIT")) high_wait_limit = Microsecond;
      note($sformatf("high-class and full-size host wait limit %0d ns at the head", high_wait_limit / 1000));
    end
    figure_watch = 1;
    fork
      watch_figures();
    join_none
    case (case_name)
      "vlan_load", "vlan_one_bank": case_vlan_load();
      "vlan_recommit":              case_vlan_recommit();
      "two_classes":                case_two_classes();
      "two_classes_host":           case_two_classes_host();
      "membership":                 case_membership();
      "vlan_ptp":                   case_vlan_ptp();
      "vlan_full":                  case_vlan_full();
      default: fail($sformatf("no events for case %s", case_name));
    endcase
    stage = "traffic";
  endtask

  // CHECKS AFTER THE DRAIN
  task automatic vlan_checks();
    logic [31:0] value;
    int          expected;
    stage = "VLAN checks";
    `ifdef AOIP_NO_CASE_PROBES
    fail("design probes of the VLAN cases absent, the look-ahead was not read");
    `endif

    // Look-ahead entry 0 back at zero in every tick period
    for (int port = 0; port < 2; port++) begin
      expected = figure_stuck[port] + int'(port == 0 && bad("FIGURE_STUCK"));
      note($sformatf("port %0d: look-ahead entry 0 reached zero in %0d of %0d tick periods, %0d cut short by a jump not judged", port,
                     figure_periods[port] - figure_stuck[port], figure_periods[port], figure_cut[port]));
      if (figure_periods[port] == 0)
        fail($sformatf("port %0d: no tick period of the look-ahead watched", port));
      if (expected > 0)
        fail($sformatf("port %0d: look-ahead entry 0 stayed above zero in %0d tick periods, at least %0d cycles (worst in the period ending at %0t)",
                       port, expected, figure_worst[port], figure_worst_at[port]));
      note($sformatf("port %0d: smallest audio margin %.3f us, %.3f us over 3 + 3 batches, %0d of %0d audio frames tagged",
                     port, real'(aoip_port_stat(port, 6)) / 1.0e6, real'(aoip_port_stat(port, 7)) / 1.0e6,
                     port == 0 ? phy0.audio_tagged : phy1.audio_tagged, port == 0 ? phy0.frames : phy1.frames));
    end

    // Tagged audio frames at the pins
    if (case_name == "vlan_load" || case_name == "vlan_one_bank") begin
      expected = phy0.frames - int'(bad("TAGGED_COUNT"));
      if (phy0.audio_tagged != expected)
        fail($sformatf("port 0: %0d of %0d audio frames tagged, all expected", phy0.audio_tagged, phy0.frames));
      if (phy1.audio_tagged == 0 || phy1.audio_tagged == phy1.frames || bad("TAGGED_MIX"))
        fail($sformatf("port 1: %0d of %0d audio frames tagged, a mix expected", phy1.audio_tagged, phy1.frames));
    end

    // Frames a check needed forwarded
    for (int port = 0; port < 2; port++)
      if (must_forward[port].num() > 0)
        fail($sformatf("port %0d: %0d transit frames that had to be forwarded never were", port,
                       must_forward[port].num()));

    // Classes and membership counters, against the switch rule of the model
    for (int port = 0; port < 2; port++) begin
      logic [15:0] base = RegSwitchPort + 16'(32 * port);
      spi.read_word(base + SwitchIngressDrops, value);
      expected = vlan_ingress_drops[port] + int'(port == 0 && bad("VLAN_INGRESS"));
      if (int'(value) != expected)
        fail($sformatf("VLAN_INGRESS_DROPS %0d reads %0d, %0d expected", port, value, expected));
      spi.read_word(base + SwitchPortDrops, value);
      expected = vlan_port_drops[port] + int'(port == 0 && bad("VLAN_PORT"));
      if (int'(value) != expected)
        fail($sformatf("VLAN_PORT_DROPS %0d reads %0d, %0d expected", port, value, expected));
      spi.read_word(base + SwitchHostDrops, value);
      expected = vlan_host_drops[port] + int'(port == 0 && bad("VLAN_HOST"));
      if (int'(value) != expected)
        fail($sformatf("VLAN_HOST_DROPS %0d reads %0d, %0d expected", port, value, expected));
      spi.read_word(base + SwitchForwardHigh, value);
      expected = high_sent[port] + int'(port == 0 && bad("FORWARDED_HIGH"));
      if (int'(value) != expected)
        fail($sformatf("FORWARDED_HIGH %0d reads %0d, %0d high-class frames sent", port, value, expected));
      note($sformatf("port %0d: %0d transit frames withheld by membership, %0d ingress, %0d port and %0d host drops expected, %0d high-class sent",
                     port, withheld_count[port], vlan_ingress_drops[port], vlan_port_drops[port],
                     vlan_host_drops[port], high_sent[port]));
    end

    // High class: every frame forwarded in time, none aged, unfit or discarded
    if (case_name == "two_classes" || case_name == "vlan_full" || case_name == "vlan_recommit") begin
      for (int port = 0; port < 2; port++) begin
        logic [31:0] sent_reg, aged, discarded, unfit, blocks;
        gate_register(1 - port, GateHighSent, sent_reg);
        gate_register(1 - port, GateHighAged, aged);
        gate_register(1 - port, GateHighDiscarded, discarded);
        gate_register(1 - port, GateHighUnfit, unfit);
        gate_register(1 - port, GateBlocks, blocks);
        if (high_sent[port] == 0) continue;
        note($sformatf("port %0d to %0d: %0d of %0d high-class frames forwarded, longest wait %0d ns, %0d low-class gaps, GATE_BLOCKS %0d",
                       port, 1 - port, high_seen[port], high_sent[port], high_wait_max[port] / 1000, low_gaps[port], blocks));
        expected = int'(sent_reg) + int'(port == 0 && bad("HIGH_SENT"));
        if (expected != high_seen[port])
          fail($sformatf("port %0d: TRANSIT_HIGH_SENT reads %0d, %0d high-class frames seen at the pins", 1 - port,
                         expected, high_seen[port]));
        expected = int'(aged + discarded + unfit) + int'(port == 0 && bad("HIGH_AGED"));
        if (case_name == "two_classes" && expected != 0)
          fail($sformatf("port %0d: TRANSIT_HIGH_AGED %0d, DISCARDED %0d, UNFIT %0d, none expected", 1 - port, aged,
                         discarded, unfit));
        expected = high_gaps[port] + int'(port == 0 && bad("HIGH_GAP"));
        if (case_name == "two_classes" && expected != 0)
          fail($sformatf("port %0d: %0d high-class frames not forwarded", port, expected));
      end
    end

    // Full-size host frames behind short transit
    if (case_name == "two_classes_host") begin
      int aged [2][2] = '{'{0, 0}, '{0, 0}};
      longint limit = bad("HOST_BIG_WAIT") ? Microsecond : high_wait_limit;
      host_checks(aged);
      gate_register(1, GateBlocks, value);
      note($sformatf("port 1: %0d of %0d full-size host frames left, longest wait %0d ns, GATE_BLOCKS %0d", host_seen[1][1],
                     host_queued[1][1], host_wait_max[1][1] / 1000, value));
      if (host_seen[1][1] != host_queued[1][1] || host_seen[1][1] == 0 || bad("HOST_BIG_LEFT"))
        fail($sformatf("port 1: %0d of %0d full-size host frames left", host_seen[1][1], host_queued[1][1]));
      if (host_wait_max[1][1] > limit)
        fail($sformatf("port 1: a full-size host frame waited %0d ns behind short transit, %0d ns allowed",
                       host_wait_max[1][1] / 1000, limit / 1000));
    end

    // Membership: host copies read back
    if (case_name == "membership") begin
      spi.read_word(RegSwitchPort + SwitchToHost, value);
      expected = host_copies[0] + int'(bad("HOST_COPIES"));
      if (int'(value) != expected)
        fail($sformatf("TO_HOST 0 reads %0d, %0d host copies expected", value, expected));
      if (trapped[0].size() > 0)
        fail($sformatf("port 0: %0d host copies never reached the window", trapped[0].size()));
    end

    // Tagged PTP stamps in the same window as untagged ones. Every stamp is held to the specification's
    // accuracy where it is read, and the tagged stamps' mean error must be within 4 ns of the untagged
    // ones', a quarter of the receive clock's 8 ns step either way being the spread of the phase.
    if (case_name == "vlan_ptp" || case_name == "vlan_full") begin
      string names [2] = '{"transmit", "receive"};
      longint shift = bad("TAGGED_STAMP") ? 10000 : 0;
      for (int direction = 0; direction < 2; direction++) begin
        longint mean [2];
        for (int kind = 0; kind < 2; kind++)
          mean[kind] = stamp_counts[direction][kind] > 0 ? stamp_sums[direction][kind] / stamp_counts[direction][kind] : 0;
        mean[1] += shift;
        note($sformatf("%s stamps: %0d untagged from %0d to %0d ps (mean %0d), %0d tagged from %0d to %0d ps (mean %0d)",
                       names[direction], stamp_counts[direction][0], stamp_range[direction][0][0],
                       stamp_range[direction][0][1], mean[0], stamp_counts[direction][1],
                       stamp_range[direction][1][0], stamp_range[direction][1][1], mean[1]));
        if (stamp_counts[direction][0] == 0 || stamp_counts[direction][1] == 0)
          fail($sformatf("%s stamps: %0d untagged and %0d tagged checked, both kinds needed", names[direction],
                         stamp_counts[direction][0], stamp_counts[direction][1]));
        else if (mean[1] - mean[0] > 4000 || mean[0] - mean[1] > 4000)
          fail($sformatf("%s stamps of tagged PTP frames off by %0d ps on average, untagged by %0d ps",
                         names[direction], mean[1], mean[0]));
      end
    end
  endtask
