  // EGRESS CLASS ORDER AND RECEIVE RUNTS
  // Included inside tb_top after vlan_cases.svh, so every name of the testbench is in scope.
  localparam logic [15:0] PortEgressReserve = 16'h0A;
  localparam logic [15:0] GateAgePtp        = 16'h00;
  localparam logic [15:0] GateAgeTransit    = 16'h02;
  localparam logic [15:0] GateHeadPtp       = 16'h04;
  localparam logic [15:0] GateHeadTransit   = 16'h06;
  localparam logic [15:0] GateHeadHigh      = 16'h18;

  localparam int ReserveHold = 5000;   // cycles, puts the line limit before every decision
  localparam int ReserveUsed = 25;     // reset value

  function automatic bit is_order_case(input string name);
    return name == "gate_order" || name == "rx_runts";
  endfunction

  // SIX FLOWS A PORT
  // P = 6 with C from 1 to 4 at offsets 0 to 5, so one frame is due at every tick and the look-ahead
  // is never zero. Every other flow is off.
  task automatic order_flows();
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 128; i++) begin
        int flow = 128 * port + i;
        if (i < 6) begin
          aoip_flow_field(flow, 2, 6);
          aoip_flow_field(flow, 3, 1 + i % 4);
          aoip_flow_field(flow, 4, i);
        end else begin
          aoip_flow_field(flow, 0, 0);
        end
      end
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) @(posedge ref_48k);
  endtask

  task automatic reserve_write(input int port, input int cycles);
    spi.write_word(RegPortBase + 16'(256 * port) + PortEgressReserve, 32'(cycles));
    note($sformatf("port %0d: EGRESS_RESERVE %0d", port, cycles));
  endtask

  // Non-audio frames of the wire log in the order they left, by class name
  function automatic string wire_order(input int port);
    string order = "";
    foreach (wire_log[port][n]) begin
      wire_frame_t frame = wire_log[port][n];
      string       name;
      case (frame.kind)
        0: continue;
        1: name = "PTP";
        2: name = "host";
        default:
          // PCP_CLASS at its reset value makes PCP 4 to 7 high class
          if (frame.bytes.size() > 14 && {frame.bytes[12], frame.bytes[13]} == TagType && frame.bytes[14][7])
            name = "high";
          else
            name = "low";
      endcase
      order = order == "" ? name : {order, " ", name};
    end
    return order;
  endfunction

  function automatic string repeat_name(input string name, input int count);
    string order = name;
    for (int n = 1; n < count; n++) order = {order, " ", name};
    return order;
  endfunction

  task automatic check_order(input int port, input string expected, input string what);
    string seen = wire_order(port);
    note($sformatf("port %0d %s: order at the pins: %s", port, what, seen == "" ? "(none)" : seen));
    if (seen != expected)
      fail($sformatf("port %0d %s: frames left as [%s], expected [%s]", port, what, seen, expected));
  endtask

  // CASE: STRICT CLASS ORDER AT THE GATE
  // Non-audio frames are queued while the reserve holds every head, then the reserve returns to 25 and
  // the backlog must leave in class order on both ports.
  task automatic case_gate_order();
    longint started = $time;
    string  expected;
    stage = "gate order, settling";
    wait_ticks(14);

    for (int port = 0; port < 2; port++) begin
      reserve_write(port, ReserveHold);
      gate_write(port, GateAgePtp, 0);
      gate_write(port, GateAgeHost, 0);
      gate_write(port, GateAgeTransit, 0);
      gate_write(port, GateAgeHigh, 0);
      gate_write(port, GateHeadPtp, 0);
      gate_write(port, GateHeadHost, 0);
      gate_write(port, GateHeadTransit, 0);
      gate_write(port, GateHeadHigh, 0);
    end

    // host, PTP, host, PTP, host, PTP on each port
    stage = "gate order, six host frames held";
    for (int port = 0; port < 2; port++) begin
      wire_log[port].delete();
      wire_logging[port] = 1;
    end
    for (int n = 0; n < 6; n++)
      for (int port = 0; port < 2; port++)
        host_send(port, n % 2 == 0 ? 1 : 0, 60, 1'b0);
    wait_ticks(2);
    for (int port = 0; port < 2; port++) reserve_write(port, ReserveUsed);
    wait_us(300);
    for (int port = 0; port < 2; port++) begin
      // A bad input expects the alternation of the gate before strict order
      expected = port == 0 && bad("GATE_ORDER") ? "PTP host PTP host PTP host" : "PTP PTP PTP host host host";
      check_order(port, expected, "after six host frames");
    end

    // Five frames of each class, the transit frames received on the other port with PCP 5 and PCP 1
    stage = "gate order, four classes held";
    for (int port = 0; port < 2; port++) begin
      wire_log[port].delete();
      reserve_write(port, ReserveHold);
    end
    wait_ticks(2);
    for (int n = 0; n < 5; n++) begin
      for (int port = 0; port < 2; port++) begin
        logic [7:0]  destination [$];
        logic [15:0] low_tag [$]  = '{16'h200A};
        logic [15:0] high_tag [$] = '{16'hA00A};
        int          number;
        // The transit length counts the FCS
        if (port == 0) begin
          phy1.make_transit_tagged(destination, 64 + 30 * n, low_tag, 1, number);
          phy1.make_transit_tagged(destination, 184 - 30 * n, high_tag, 1, number);
        end else begin
          phy0.make_transit_tagged(destination, 64 + 30 * n, low_tag, 1, number);
          phy0.make_transit_tagged(destination, 184 - 30 * n, high_tag, 1, number);
        end
        host_send(port, 1, 60 + 30 * n, 1'b0);
        host_send(port, 0, 180 - 30 * n, 1'b0);
      end
    end
    wait_stream_empty(0);
    wait_stream_empty(1);
    wait_ticks(2);
    for (int port = 0; port < 2; port++) reserve_write(port, ReserveUsed);
    wait_us(300);
    for (int port = 0; port < 2; port++) begin
      // A bad input expects the two transit classes in turn
      if (port == 0 && bad("GATE_ORDER_TRANSIT"))
        expected = {repeat_name("PTP", 5), " ", repeat_name("host", 5), " ", repeat_name("high low", 5)};
      else
        expected = {repeat_name("PTP", 5), " ", repeat_name("host", 5), " ", repeat_name("high", 5), " ",
                    repeat_name("low", 5)};
      check_order(port, expected, "after five frames of each class");
      wire_logging[port] = 0;
      wire_log[port].delete();
    end

    stage = "gate order, checks";
    begin
      int aged [2][2] = '{'{0, 0}, '{0, 0}};
      host_checks(aged);
    end
    frames_floor = int'(40 * ($time - started) / (1000 * Microsecond));
  endtask

  // CASE: RUNTS AT LINE RATE
  // Bursts of 1 to 8 bytes after the SFD, 0 to 2 preamble bytes and 1 to 4 idle bytes, then one good
  // frame for the port's own address, so it is never forwarded.
  int runt_count = 120;

  task automatic push_runt(input int port, input int preamble, input int length, input int idle);
    logic [10:0] symbols [$];
    for (int n = 0; n < preamble; n++) symbols.push_back({3'b001, 8'h55});
    symbols.push_back({3'b001, 8'hD5});
    for (int n = 0; n < length; n++) symbols.push_back({3'b001, 8'($urandom())});
    foreach (symbols[n])
      if (port == 0) phy0.rx_stream.push_back(symbols[n]);
      else           phy1.rx_stream.push_back(symbols[n]);
    if (port == 0) phy0.push_idle(idle);
    else           phy1.push_idle(idle);
  endtask

  task automatic push_own_frame(input int port);
    logic [7:0]  bytes [$];
    logic [31:0] mac_high = aoip_port_word(port, 0);
    logic [31:0] mac_low  = aoip_port_word(port, 1);
    push_bytes(bytes, {mac_high[15:0], mac_low}, 6);
    push_bytes(bytes, 48'h02_50_00_00_00_F0, 6);
    push_bytes(bytes, ProbeType, 2);
    while (bytes.size() < 60) bytes.push_back(8'(bytes.size()));
    if (port == 0) begin phy0.push_frame(bytes, 1'b0); phy0.push_idle(12); end
    else           begin phy1.push_frame(bytes, 1'b0); phy1.push_idle(12); end
  endtask

  task automatic case_rx_runts();
    int          port = 0;
    logic [31:0] mac [12];
    logic [31:0] switch_counts [8];
    int          lengths [9];
    int          spacing = 0;
    int          sum;
    int          expected;
    longint      started = $time;
    string       mac_names [12] = '{"RX_GOOD", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_ER_FRAMES", "RX_CUT",
                                    "RX_OVERFLOW", "", "", "", "RX_RESET_DROPS", "RX_DOWN_DROPS"};
    stage = "runts, settling";
    wait_us(100);
    for (int k = 0; k < 12; k++)
      if (mac_names[k] != "") begin
        expected = int'(k == 0 && bad("RUNT_BEFORE"));
        rx_counter(port, 16'(k), mac[k]);
        if (int'(mac[k]) != expected)
          fail($sformatf("receive MAC %0d: %s reads %0d before the bursts, %0d expected", port, mac_names[k], mac[k],
                         expected));
      end

    // A bad input spaces the bursts by 64 idle bytes, which the reader keeps up with
    if (bad("RUNT_SPACED")) spacing = 64;
    stage = "runts";
    for (int n = 0; n < runt_count; n++) begin
      int length = $urandom_range(1, 8);
      lengths[length]++;
      push_runt(port, $urandom_range(0, 2), length, $urandom_range(1, 4) + spacing);
    end
    push_own_frame(port);
    note($sformatf("port %0d: %0d bursts of 1 to 8 bytes after the SFD (%0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d of each length) and one good frame",
                   port, runt_count, lengths[1], lengths[2], lengths[3], lengths[4], lengths[5], lengths[6], lengths[7],
                   lengths[8]));
    wait_stream_empty(port);
    wait_us(20);

    stage = "runt counters";
    for (int k = 0; k < 12; k++)
      if (mac_names[k] != "") rx_counter(port, 16'(k), mac[k]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchGood, switch_counts[0]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchFcsErrors, switch_counts[1]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchRunts, switch_counts[2]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchOversize, switch_counts[3]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchErrors, switch_counts[4]);
    spi.read_word(RegSwitchPort + 16'(32 * port) + SwitchCut, switch_counts[5]);
    note($sformatf("receive MAC %0d: RX_GOOD %0d, RX_FCS_ERRORS %0d, RX_RUNTS %0d, RX_OVERSIZE %0d, RX_ER_FRAMES %0d, RX_CUT %0d, RX_OVERFLOW %0d, RX_RESET_DROPS %0d, RX_DOWN_DROPS %0d",
                   port, mac[0], mac[1], mac[2], mac[3], mac[4], mac[5], mac[6], mac[10], mac[11]));
    note($sformatf("switch port %0d: RX_GOOD %0d, RX_FCS_ERRORS %0d, RX_RUNTS %0d, RX_OVERSIZE %0d, RX_ERRORS %0d, RX_CUT %0d",
                   port, switch_counts[0], switch_counts[1], switch_counts[2], switch_counts[3], switch_counts[4],
                   switch_counts[5]));

    // Every burst counts once at the MAC, overflowed or not. The good frame may be lost whole after the
    // last status word, with nothing left to carry its loss.
    if (mac[6] == 0)
      fail($sformatf("receive MAC %0d: RX_OVERFLOW reads 0, the bursts never overflowed the receive bridge", port));
    sum = int'(mac[0] + mac[2] + mac[6]);
    expected = runt_count + 2 * int'(bad("RUNT_SUM"));
    if (sum != expected && sum != expected + 1)
      fail($sformatf("receive MAC %0d: RX_RUNTS %0d + RX_OVERFLOW %0d + RX_GOOD %0d = %0d, %0d or %0d frames sent",
                     port, mac[2], mac[6], mac[0], sum, expected, expected + 1));
    expected = bad("RUNT_GOOD") ? int'(mac[0]) - 1 : 1;
    if (int'(mac[0]) > expected)
      fail($sformatf("receive MAC %0d: RX_GOOD reads %0d, at most %0d expected", port, mac[0], expected));
    // A body of 4 to 8 random bytes ends in its own FCS with a chance of 2^-32, so every runt has an FCS error
    expected = int'(mac[2]) + int'(bad("RUNT_FCS"));
    if (int'(mac[1]) != expected)
      fail($sformatf("receive MAC %0d: RX_FCS_ERRORS reads %0d, %0d expected as every runt has an FCS error", port,
                     mac[1], expected));
    foreach (mac_names[k])
      if (k == 3 || k == 4 || k == 5 || k == 10 || k == 11) begin
        expected = int'(k == 5 && bad("RUNT_CUT"));
        if (int'(mac[k]) != expected)
          fail($sformatf("receive MAC %0d: %s reads %0d, %0d expected", port, mac_names[k], mac[k], expected));
      end

    // The switch ingress sees the status words the reader took. A word with bit 27 counts only in its
    // RX_CUT, and words with a lost field count those frames nowhere, so RX_CUT stays within RX_OVERFLOW.
    expected = int'(mac[2]) + int'(bad("SWITCH_RUNTS"));
    if (int'(switch_counts[2]) != expected)
      fail($sformatf("switch port %0d: RX_RUNTS reads %0d, the MAC counts %0d", port, switch_counts[2], expected));
    expected = int'(mac[1]) + int'(bad("SWITCH_FCS"));
    if (int'(switch_counts[1]) != expected)
      fail($sformatf("switch port %0d: RX_FCS_ERRORS reads %0d, the MAC counts %0d", port, switch_counts[1], expected));
    expected = int'(mac[0]) + int'(bad("SWITCH_GOOD"));
    if (int'(switch_counts[0]) != expected)
      fail($sformatf("switch port %0d: RX_GOOD reads %0d, the MAC counts %0d", port, switch_counts[0], expected));
    expected = int'(bad("SWITCH_OVERSIZE"));
    if (int'(switch_counts[3]) != expected || switch_counts[4] != 0)
      fail($sformatf("switch port %0d: RX_OVERSIZE %0d and RX_ERRORS %0d, %0d and 0 expected", port, switch_counts[3],
                     switch_counts[4], expected));
    // A bad input moves the bound to one below the reading
    expected = bad("SWITCH_CUT") ? int'(switch_counts[5]) - 1 : int'(mac[6]);
    if (int'(switch_counts[5]) > expected)
      fail($sformatf("switch port %0d: RX_CUT reads %0d, more than the %0d overflowed frames of the MAC", port,
                     switch_counts[5], expected));
    frames_floor = int'(40 * ($time - started) / (1000 * Microsecond));
  endtask

  // DISPATCH
  task automatic run_order_case();
    void'($value$plusargs("runts=%d", runt_count));
    case (case_name)
      "gate_order": case_gate_order();
      "rx_runts":   case_rx_runts();
      default: fail($sformatf("no events for case %s", case_name));
    endcase
    stage = "traffic";
  endtask
