// Testbench for the switch core: parsing, forwarding, learning and ageing, errors and cuts, counters.
module tb_switch;
  import aoip_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // DUT
  logic                  rst_n = 1'b0;
  logic [31:0]           now = '0;
  logic [1:0][47:0]      port_mac;
  logic [1:0]            rx_valid = '0;
  logic [1:0]            rx_ready;
  rx_word_t [1:0]        rx_word;
  logic [1:0]            rx_abort = '0;
  logic [1:0]            rx_up = '0;
  logic [1:0]            port_up = '1;
  logic [1:0]            stamp_valid;
  logic [1:0][23:0]      stamp;
  logic [1:0]            stamp_time_valid = '0;
  logic [1:0][47:0]      stamp_seconds = '0;
  logic [1:0][29:0]      stamp_nanoseconds = '0;
  logic [1:0]            transit_head_valid;
  logic [1:0][10:0]      transit_head_bytes;
  logic [1:0][4:0]       transit_head_meta;
  logic [1:0][31:0]      transit_head_time;
  logic [1:0]            transit_start = '0;
  logic [1:0]            transit_drop = '0;
  logic [1:0]            transit_valid;
  logic [1:0]            transit_ready = '0;
  tx_word_t [1:0]        transit_word;
  logic [1:0]            transit_high_head_valid;
  logic [1:0][10:0]      transit_high_head_bytes;
  logic [1:0][4:0]       transit_high_head_meta;
  logic [1:0][31:0]      transit_high_head_time;
  logic [1:0]            transit_high_start = '0;
  logic [1:0]            transit_high_drop = '0;
  logic [1:0]            transit_high_valid;
  logic [1:0]            transit_high_ready = '0;
  tx_word_t [1:0]        transit_high_word;
  logic [1:0]            host_rx_head_valid;
  logic [1:0][10:0]      host_rx_head_bytes;
  logic [1:0][97:0]      host_rx_head_meta;
  logic [1:0][31:0]      host_rx_head_time;
  logic [1:0]            host_rx_start = '0;
  logic [1:0]            host_rx_drop = '0;
  logic [1:0]            host_rx_valid;
  logic [1:0]            host_rx_ready = '0;
  tx_word_t [1:0]        host_rx_word;
  logic [1:0]            host_rx_peek = '0;
  logic [1:0][9:0]       host_rx_peek_index = '0;
  tx_word_t [1:0]        host_rx_peek_word;
  logic [1:0]            host_rx_dropped;
  logic                  reg_valid = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ready;
  logic [31:0]           reg_rdata;
  logic [0:0]            irq_events;

  localparam logic [15:0] unlisted [4] = '{16'h060A, 16'h063F, 16'h0654, 16'h0674};
  localparam logic [47:0] PORT_MAC_0 = 48'h02_00_00_00_00_01;
  localparam logic [47:0] PORT_MAC_1 = 48'h02_00_00_00_00_02;
  assign port_mac[0] = PORT_MAC_0;
  assign port_mac[1] = PORT_MAC_1;

  switch_core dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  string inject;
  int    shown = 30;
  int    cycle = 0;
  int    only_error = -1;
  bit    debug = 0;
  int    cut_override = -1;

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= shown) $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    now <= 32'(cycle);
  end

  // CRC AND SET INDEX
  function automatic logic [31:0] crc32_mac(input logic [47:0] mac);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int b = 0; b < 6; b++) begin
      crc ^= {24'd0, mac[47 - 8*b -: 8]};
      for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [8:0] set_index(input logic [47:0] mac);
    return mac[8:0] ^ mac[17:9] ^ mac[26:18] ^ mac[35:27] ^ mac[44:36] ^ {6'b0, mac[47:45]};
  endfunction

  // FRAMES
  typedef enum int {C_OTHER, C_IPV4, C_UDP, C_PTP_UDP_EVENT, C_PTP_UDP_GENERAL, C_PTP_EVENT, C_PTP_GENERAL} class_t;
  typedef enum int {SEND, CUT_ABORT, CUT_DOWN, CUT_RESTART, CUT_NO_LAST, CUT_AFTER_LAST, STRAY} delivery_t;

  class frame_c;
    int          id;
    int          port;
    logic [7:0]  bytes[$];
    logic [47:0] destination;
    logic [47:0] source;
    logic [7:0]  flags;                // status bits 31:24
    delivery_t   delivery = SEND;
    int          cut_at = 0;           // word index of the cut
    bit          is_tagged;
    logic [15:0] tci;
    class_t      kind;
    bit          to_transit;
    bit          to_host;
    bit          filtered;
    bit          learn;
    logic [23:0] sfd_stamp;
    bit          host_may_drop = 0;
    int          payload;
  endclass

  int frame_number = 0;

  // Builds an Ethernet frame of at least length bytes. shape picks the payload headers.
  typedef enum int {P_RAW, P_IPV4_TCP, P_IPV4_UDP, P_IPV4_UDP_319, P_IPV4_UDP_320, P_IPV4_FRAGMENT, P_IPV4_OPTIONS_UDP_319,
                    P_IPV4_SHORT_UDP, P_IPV6_VERSION, P_PTP_EVENT, P_PTP_GENERAL, P_DOUBLE_TAG} payload_t;

  function automatic frame_c make_frame(input int port, input logic [47:0] destination, input logic [47:0] source,
                                        input payload_t payload, input bit is_tagged, input int length);
    frame_c frame = new;
    int     o;
    int     ihl;
    frame.id          = frame_number++;
    frame.port        = port;
    frame.destination = destination;
    frame.source      = source;
    frame.flags       = 8'h00;
    frame.is_tagged      = is_tagged;
    frame.tci         = is_tagged ? 16'($urandom) : 16'h0000;
    frame.sfd_stamp   = 24'($urandom);
    frame.payload     = int'(payload);
    for (int b = 0; b < 6; b++) frame.bytes.push_back(destination[47 - 8*b -: 8]);
    for (int b = 0; b < 6; b++) frame.bytes.push_back(source[47 - 8*b -: 8]);
    if (is_tagged) begin
      frame.bytes.push_back(8'h81); frame.bytes.push_back(8'h00);
      frame.bytes.push_back(frame.tci[15:8]); frame.bytes.push_back(frame.tci[7:0]);
    end
    o = frame.bytes.size();
    ihl = (payload == P_IPV4_OPTIONS_UDP_319) ? 6 : 5;
    case (payload)
      P_RAW: begin
        frame.bytes.push_back(8'h88); frame.bytes.push_back(8'hB5);
        frame.kind = C_OTHER;
      end
      P_DOUBLE_TAG: begin
        frame.bytes.push_back(8'h81); frame.bytes.push_back(8'h00);
        frame.bytes.push_back(8'h00); frame.bytes.push_back(8'h05);
        frame.bytes.push_back(8'h08); frame.bytes.push_back(8'h00);
        frame.kind = is_tagged ? C_OTHER : C_IPV4;
        if (!is_tagged) begin
          // A single tag of 0x8100 at 12 is a is_tagged frame whose EtherType is 0x0800.
          frame.is_tagged = 1;
          frame.tci    = 16'h0005;
          frame.kind   = C_IPV4;
          for (int k = 0; k < 20; k++) frame.bytes.push_back((k == 0) ? 8'h45 : (k == 9) ? 8'd6 : 8'h00);
        end
      end
      P_PTP_EVENT, P_PTP_GENERAL: begin
        frame.bytes.push_back(8'h88); frame.bytes.push_back(8'hF7);
        frame.bytes.push_back({4'($urandom), (payload == P_PTP_EVENT) ? 4'($urandom_range(0, 7)) : 4'($urandom_range(8, 15))});
        frame.kind = (payload == P_PTP_EVENT) ? C_PTP_EVENT : C_PTP_GENERAL;
      end
      P_IPV6_VERSION: begin
        frame.bytes.push_back(8'h08); frame.bytes.push_back(8'h00);
        frame.bytes.push_back(8'h65);
        for (int k = 1; k < 20; k++) frame.bytes.push_back((k == 9) ? 8'd17 : 8'h00);
        frame.bytes.push_back(8'h01); frame.bytes.push_back(8'h3F);
        frame.bytes.push_back(8'h01); frame.bytes.push_back(8'h3F);
        frame.kind = C_IPV4;
      end
      default: begin
        logic [15:0] port_number;
        frame.bytes.push_back(8'h08); frame.bytes.push_back(8'h00);
        frame.bytes.push_back({4'd4, 4'(ihl)});
        frame.bytes.push_back(8'h00);
        frame.bytes.push_back(8'h00); frame.bytes.push_back(8'd80);
        frame.bytes.push_back(8'h12); frame.bytes.push_back(8'h34);
        if (payload == P_IPV4_FRAGMENT) begin
          frame.bytes.push_back(8'h20); frame.bytes.push_back(8'h10);
        end else begin
          frame.bytes.push_back(8'h40); frame.bytes.push_back(8'h00);
        end
        frame.bytes.push_back(8'd64);
        frame.bytes.push_back((payload == P_IPV4_TCP) ? 8'd6 : 8'd17);
        for (int k = 0; k < 10 + 4 * (ihl - 5); k++) frame.bytes.push_back(8'($urandom));
        port_number = (payload == P_IPV4_UDP_319 || payload == P_IPV4_OPTIONS_UDP_319 || payload == P_IPV4_FRAGMENT)
                      ? 16'd319 : (payload == P_IPV4_UDP_320) ? 16'd320 : (payload == P_IPV4_SHORT_UDP) ? 16'd319 :
                      16'($urandom_range(1024, 65535));
        // Source port, destination port
        frame.bytes.push_back(8'h01); frame.bytes.push_back(8'h3F);
        if (payload != P_IPV4_SHORT_UDP) begin
          frame.bytes.push_back(port_number[15:8]); frame.bytes.push_back(port_number[7:0]);
        end
        case (payload)
          P_IPV4_TCP, P_IPV4_FRAGMENT, P_IPV4_SHORT_UDP: frame.kind = C_IPV4;
          P_IPV4_UDP_319, P_IPV4_OPTIONS_UDP_319:        frame.kind = C_PTP_UDP_EVENT;
          P_IPV4_UDP_320:                                 frame.kind = C_PTP_UDP_GENERAL;
          default:                                        frame.kind = C_UDP;
        endcase
        if (payload == P_IPV4_UDP && (port_number == 319 || port_number == 320)) frame.kind = C_PTP_UDP_EVENT;
      end
    endcase
    if (payload == P_DOUBLE_TAG && is_tagged) frame.kind = C_OTHER;
    if (payload == P_IPV4_SHORT_UDP) begin
      // The frame ends before the UDP destination port, so it is not UDP
      length = frame.bytes.size();
    end else begin
      while (frame.bytes.size() < length) frame.bytes.push_back(8'($urandom));
    end
    if (inject == "class" && frame.id == 30) frame.kind = class_t'((int'(frame.kind) + 1) % 7);
    return frame;
  endfunction

  // REFERENCE MODEL OF FORWARDING
  // The learning table as the testbench knows it: address to port, for addresses whose last
  // learn is settled. learn_state: 0 never learned, 1 learned and settled, 2 in flight.
  int          table_port[logic [47:0]];
  logic [63:0] multicast_filter [2] = '{'0, '0};
  bit          learning_enabled = 1;

  function automatic bit is_ptp(input class_t kind);
    return kind == C_PTP_UDP_EVENT || kind == C_PTP_UDP_GENERAL || kind == C_PTP_EVENT || kind == C_PTP_GENERAL;
  endfunction

  function automatic void decide(input frame_c frame);
    logic [47:0] d;
    bit          good;
    d    = frame.destination;
    good = frame.flags[7:3] == 5'b0 && frame.delivery == SEND;
    frame.to_transit = 0;
    frame.to_host    = 0;
    frame.filtered   = 0;
    frame.learn      = good && !frame.source[40] && frame.source != 48'h0 && learning_enabled;
    if (!good) return;
    if (is_ptp(frame.kind)) frame.to_host = 1;
    else if (d == PORT_MAC_0 || d == PORT_MAC_1) frame.to_host = 1;
    else if (d[47:4] == 44'h0180_C200_000) frame.to_host = 1;
    else if (d == 48'hFFFF_FFFF_FFFF) begin
      frame.to_transit = 1;
      frame.to_host    = 1;
    end else if (d[40]) begin
      frame.to_transit = 1;
      frame.to_host    = multicast_filter[frame.port][(inject == "hash") ? crc32_mac(d) & 32'h3F : crc32_mac(d) >> 26];
    end else if (table_port.exists(d) && table_port[d] == frame.port) begin
      frame.filtered = 1;
    end else begin
      frame.to_transit = 1;
    end
    if (inject == "forward" && frame.id == 20) frame.to_transit = !frame.to_transit;
  endfunction

  // EXPECTED QUEUES AND COUNTERS
  frame_c expected_transit [2][$];       // by egress port
  frame_c expected_host [2][$];          // by ingress port
  int     counters [2][11];              // RX_GOOD .. TO_HOST, in register order
  localparam int RX_GOOD = 0, RX_FCS = 1, RX_RUNTS = 2, RX_OVERSIZE = 3, RX_ERRORS = 4, RX_CUT = 5,
                 FORWARDED = 6, FILTERED = 7, TRANSIT_DROPS = 8, HOST_DROPS = 9, TO_HOST = 10;

  // Counts, queues and learns the frame at its status word, as the model sees it.
  int delivered [2][7];

  function automatic void settle_model(input frame_c frame);
    int p;
    p = frame.port;
    delivered[p][int'(frame.delivery)]++;
    if (frame.delivery == STRAY) begin
      counters[p][RX_CUT]++;
      return;
    end
    if (frame.delivery != SEND || frame.flags[3]) counters[p][RX_CUT]++;
    if (frame.delivery == SEND || frame.delivery == CUT_NO_LAST || frame.delivery == CUT_AFTER_LAST) begin
      // A frame cut at a full bridge (bit 3) counts only in RX_CUT
      if (frame.flags[7] && !frame.flags[3]) counters[p][RX_FCS]++;
      if (frame.flags[6] && !frame.flags[3]) counters[p][RX_RUNTS]++;
      if (frame.flags[5] && !frame.flags[3]) counters[p][RX_OVERSIZE]++;
      if (frame.flags[4] && !frame.flags[3]) counters[p][RX_ERRORS]++;
    end
    if (frame.delivery == SEND && frame.flags[7:3] == 5'b0) counters[p][RX_GOOD]++;
    if (frame.to_transit) begin
      counters[p][FORWARDED]++;
      expected_transit[1 - p].push_back(frame);
    end
    if (frame.to_host) begin
      counters[p][TO_HOST]++;
      expected_host[p].push_back(frame);
    end
    if (frame.filtered) counters[p][FILTERED]++;
    if (frame.learn) begin
      table_port[frame.source] = p;
      if (inject == "learn" && p == 1) table_port[frame.source] = 0;
    end
  endfunction

  // RECEIVE SOURCES
  // Each port sends its frames in order as receive words, with random gaps. A cut is made the
  // way the bridge or a faulty stream would make it.
  frame_c   send_queue [2][$];
  int       source_gap [2] = '{0, 0};
  bit       source_stalls = 1;

  typedef struct {
    rx_word_t word;
    bit       abort_after;
    bit       down_after;
    int       frame;
    bit       status;
  } beat_t;

  beat_t    beats [2][$];
  frame_c   in_flight [2][$];            // frames whose beats are queued, in order
  int       down_left [2] = '{0, 0};
  int       last_taken [2] = '{0, 0};       // cycle of the last status or cut word taken
  bit       hold_check = 0;
  int       hold_measured = 0;

  function automatic bit frame_for_host(input int p, input int id);
    foreach (in_flight[p][i]) if (in_flight[p][i].id == id) return in_flight[p][i].to_host;
    return 0;
  endfunction

  function automatic void queue_beats(input frame_c frame);
    int      p;
    int      words;
    int      length;
    beat_t   beat;
    p      = frame.port;
    length = frame.bytes.size();
    words  = (length + 3) / 4;
    beat   = '{default: 0};
    beat.frame = frame.id;
    if (frame.delivery == STRAY) begin
      beat.word = '{kind: RX_DATA, lane: 2'd0, data: 32'h0BAD_0001};
      beats[p].push_back(beat);
      beat.word = '{kind: RX_STATUS, lane: 2'd0, data: 32'h0000_0000};
      beat.status = 1;
      beats[p].push_back(beat);
      in_flight[p].push_back(frame);
      return;
    end
    for (int w = 0; w < words; w++) begin
      rx_word_t word;
      word.kind = (w == 0) ? RX_FIRST : (w == words - 1) ? RX_LAST : RX_DATA;
      word.lane = (w == words - 1) ? 2'((length - 1) % 4) : 2'd0;
      for (int k = 0; k < 4; k++) word.data[31 - 8*k -: 8] = (4*w + k < length) ? frame.bytes[4*w + k] : 8'h00;
      if (frame.delivery == CUT_NO_LAST && w == words - 1) break;
      beat.word = word;
      beat.abort_after = (frame.delivery == CUT_ABORT && w == frame.cut_at);
      beat.down_after  = (frame.delivery == CUT_DOWN && w == frame.cut_at);
      beats[p].push_back(beat);
      if ((frame.delivery == CUT_ABORT || frame.delivery == CUT_DOWN || frame.delivery == CUT_RESTART) &&
          w == frame.cut_at) begin
        in_flight[p].push_back(frame);
        return;
      end
    end
    if (frame.delivery == CUT_AFTER_LAST) begin
      beat.word = '{kind: RX_DATA, lane: 2'd0, data: 32'h0BAD_0002};
      beat.abort_after = 0;
      beats[p].push_back(beat);
    end
    beat.word = '{kind: RX_STATUS, lane: 2'd0, data: {frame.flags, frame.sfd_stamp}};
    beat.status = 1;
    beat.abort_after = 0;
    beat.down_after  = 0;
    beats[p].push_back(beat);
    in_flight[p].push_back(frame);
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_source
    bit abort_next = 0;
    int edges = 0;
    int first_edge = -1;
    bit host_before = 0;
    always @(posedge clk) begin
      edges++;
      if (rst_n) begin
        if (rx_valid[p] && rx_ready[p]) begin
          beat_t beat;
          beat = beats[p].pop_front();
          // A restarted frame is cut by the next RX_FIRST
          if (beat.word.kind == RX_FIRST && in_flight[p].size() > 0 && in_flight[p][0].delivery == CUT_RESTART &&
              in_flight[p][0].id != beat.frame)
            settle_model(in_flight[p].pop_front());
          if (beat.status || beat.abort_after || beat.down_after) begin
            settle_model(in_flight[p].pop_front());
            last_taken[p] = cycle;
          end
          if (beat.word.kind == RX_FIRST) begin
            // A 64-byte frame holds the ingress for 18 cycles, at most 27 when it goes to the host
            if (hold_check && first_edge >= 0)
              check(host_before ? edges - first_edge <= 27 : edges - first_edge == 18,
                    $sformatf("port %0d: a 64-byte frame %s held the ingress for %0d cycles", p,
                              host_before ? "for the host" : "not for the host", edges - first_edge));
            if (hold_check) hold_measured++;
            first_edge  = hold_check ? edges : -1;
            host_before = frame_for_host(p, beat.frame);
          end
          if (beat.abort_after) abort_next = 1;
          if (beat.down_after) down_left[p] = 20;
        end
        if (!rx_up[p]) check(!rx_ready[p], $sformatf("port %0d: rx_ready while rx_up is low", p));
      end else begin
        check(!rx_ready[p], $sformatf("port %0d: rx_ready %0b during reset at %0t", p, rx_ready[p], $realtime));
      end

      // Next cycle
      rx_abort[p] <= 1'b0;
      if (abort_next) begin
        rx_abort[p] <= 1'b1;
        rx_valid[p] <= 1'b0;
        abort_next = 0;
      end else if (down_left[p] > 0) begin
        down_left[p]--;
        rx_up[p]    <= (down_left[p] == 0);
        rx_valid[p] <= 1'b0;
      end else begin
        if (send_queue[p].size() > 0 && beats[p].size() == 0) queue_beats(send_queue[p].pop_front());
        if (beats[p].size() > 0 && (!source_stalls || (rx_valid[p] && !rx_ready[p]) || $urandom_range(0, 5) != 0)) begin
          rx_valid[p] <= 1'b1;
          rx_word[p]  <= beats[p][0].word;
        end else begin
          rx_valid[p] <= 1'b0;
        end
      end
    end
  end


  // RECEIVE TIME
  // Each request is answered 1 to 8 cycles later with a time made from its stamp.
  for (genvar p = 0; p < 2; p++) begin : g_time
    int          left = 0;
    logic [23:0] requested;
    always @(posedge clk) begin
      stamp_time_valid[p] <= 1'b0;
      if (rst_n) begin
        if (stamp_valid[p]) begin
          check(left == 0, $sformatf("port %0d: a second receive time request while one is outstanding", p));
          left      = $urandom_range(1, 8);
          requested = stamp[p];
        end else if (left > 0) begin
          check(stamp[p] == requested, $sformatf("port %0d: stamp changed before the answer", p));
        end
        if (left > 0) begin
          if (left == 1) begin
            stamp_time_valid[p]  <= 1'b1;
            stamp_seconds[p]     <= {24'h5A_5A5A, requested};
            stamp_nanoseconds[p] <= 30'((int'(requested) * 37) % 1000000000);
          end
          left--;
        end
      end else begin
        left = 0;
      end
    end
  end

  // QUEUE READERS
  // Each reader starts its head at once and takes words with random stalls.
  bit host_reader_on [2] = '{1, 1};
  int transit_received [2] = '{0, 0};
  int host_received [2] = '{0, 0};
  int host_dropped_pulses [2] = '{0, 0};

  for (genvar q = 0; q < 2; q++) begin : g_reader
    logic [7:0] transit_bytes[$];
    logic [7:0] host_bytes[$];
    bit         transit_busy = 0;
    bit         host_busy = 0;
    logic [10:0] transit_length;
    logic [4:0]  transit_meta_seen;
    logic [10:0] host_length;
    logic [97:0] host_meta_seen;

    always @(posedge clk) begin
      transit_start[q] <= 1'b0;
      host_rx_start[q] <= 1'b0;
      if (rst_n) begin
        if (host_rx_dropped[q]) host_dropped_pulses[q]++;

        // Transit queue of egress port q
        if (transit_head_valid[q] && !transit_busy && !transit_start[q]) begin
          transit_start[q] <= 1'b1;
          transit_busy      = 1;
          transit_length    = transit_head_bytes[q];
          transit_meta_seen = transit_head_meta[q];
          transit_bytes     = '{};
        end
        if (transit_valid[q] && transit_ready[q]) begin
          for (int k = 0; k < 4; k++) transit_bytes.push_back(transit_word[q].data[31 - 8*k -: 8]);
          if (transit_word[q].eop) begin
            repeat (3 - int'(transit_word[q].lane)) void'(transit_bytes.pop_back());
            compare(0, q, transit_length, {93'd0, transit_meta_seen}, transit_bytes);
            transit_busy = 0;
          end
        end

        // Host receive queue of port q
        if (host_reader_on[q] && host_rx_head_valid[q] && !host_busy && !host_rx_start[q]) begin
          host_rx_start[q] <= 1'b1;
          host_busy      = 1;
          host_length    = host_rx_head_bytes[q];
          host_meta_seen = host_rx_head_meta[q];
          host_bytes     = '{};
        end
        if (host_rx_valid[q] && host_rx_ready[q]) begin
          for (int k = 0; k < 4; k++) host_bytes.push_back(host_rx_word[q].data[31 - 8*k -: 8]);
          if (host_rx_word[q].eop) begin
            repeat (3 - int'(host_rx_word[q].lane)) void'(host_bytes.pop_back());
            compare(1, q, host_length, host_meta_seen, host_bytes);
            host_busy = 0;
          end
        end
      end else begin
        transit_busy = 0;
        host_busy    = 0;
      end
      transit_ready[q] <= $urandom_range(0, 3) != 0;
      host_rx_ready[q] <= $urandom_range(0, 3) != 0;
    end
  end

  // Compares a frame read from a queue with the next one the model expects there.
  function automatic void compare(input bit host, input int q, input logic [10:0] length, input logic [97:0] meta,
                                  input logic [7:0] bytes[$]);
    frame_c frame;
    logic [97:0] expected_meta;
    string       where;
    where = host ? $sformatf("host queue %0d", q) : $sformatf("transit queue %0d", q);
    // Frames the host queue may have refused are skipped when the next one matches
    if (host) begin
      while (expected_host[q].size() > 1 && expected_host[q][0].host_may_drop && !same_bytes(expected_host[q][0], bytes))
        void'(expected_host[q].pop_front());
    end
    if (host ? expected_host[q].size() == 0 : expected_transit[q].size() == 0) begin
      check(0, $sformatf("%s: frame of %0d bytes not expected", where, length));
      return;
    end
    frame = host ? expected_host[q].pop_front() : expected_transit[q].pop_front();
    if (host) begin
      expected_meta = {{24'h5A_5A5A, frame.sfd_stamp}, 30'((int'(frame.sfd_stamp) * 37) % 1000000000), frame.tci,
                       frame.is_tagged, 3'(frame.kind)};
      host_received[q]++;
    end else begin
      expected_meta = {94'd0, frame.is_tagged, 3'(frame.kind)};
      transit_received[q]++;
    end
    check(int'(length) == frame.bytes.size() && bytes.size() == frame.bytes.size() && same_bytes(frame, bytes),
          $sformatf("%s: frame %0d of %0d bytes read as %0d bytes (head %0d) or with other bytes", where, frame.id,
                    frame.bytes.size(), bytes.size(), length));
    // EtherType 0x0800 with a version other than 4: the specification does not say whether this
    // is class 1 (IPv4, not UDP) or class 0 (other), so either is taken.
    if (frame.payload == int'(P_IPV6_VERSION) && meta[2:0] == 3'(C_OTHER)) expected_meta[2:0] = 3'(C_OTHER);
    check(meta == expected_meta, $sformatf("%s: frame %0d (payload %0d, %0d bytes) meta %025h, expected %025h", where,
                                           frame.id, frame.payload, frame.bytes.size(), meta, expected_meta));
  endfunction

  function automatic bit same_bytes(input frame_c frame, input logic [7:0] bytes[$]);
    if (bytes.size() != frame.bytes.size()) return 0;
    foreach (bytes[i]) if (bytes[i] != frame.bytes[i]) return 0;
    return 1;
  endfunction

  // REGISTER ACCESS
  // Every access is answered in the cycle after the request.
  // Inputs change 1 ns after a clock edge, because Verilator lets a task's nonblocking
  // assignment made at the edge reach the design at that same edge. Every access is answered
  // in the cycle after the request.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int edges;
    #1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!reg_ready && edges < 40);
    check(reg_ready && edges == 2, $sformatf("access to %04h answered in cycle %0d of the request", address, edges));
    read_data = reg_rdata;
    #1 reg_valid = 1'b0;
    // Back-to-back requests and requests after an idle cycle are both legal on the bus.
    if ($urandom_range(0, 1) == 0) @(posedge clk);
  endtask

  function automatic logic [15:0] port_register(input int p, input int offset);
    return 16'h0640 + 16'(32 * p + offset);
  endfunction

  task automatic check_counters(input string when);
    logic [31:0] value;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 11; k++) begin
        int expected;
        expected = counters[p][k] + ((inject == "counter" && p == 0 && k == RX_GOOD) ? 1 : 0);
        access(0, port_register(p, 2 + k), '0, value);
        check(value == 32'(expected), $sformatf("%s: port %0d counter at offset %02h reads %0d, expected %0d", when, p, 2 + k,
                                                value, expected));
        // A difference is reported once, and later checks count from the value read.
        counters[p][k] += int'(value) - expected;
      end
    end
  endtask

  // Host query through LEARN_QUERY
  task automatic query(input logic [47:0] mac, output bit hit, output bit port);
    logic [31:0] value;
    access(1, 16'h0603, {16'd0, mac[47:32]}, value);
    access(1, 16'h0604, mac[31:0], value);
    access(1, 16'h0605, 32'd1, value);
    value = 32'h8000_0000;
    for (int k = 0; k < 40 && value[31]; k++) access(0, 16'h0605, '0, value);
    check(!value[31], "LEARN_QUERY still pending");
    hit  = value[0];
    port = value[1];
  endtask

  task automatic expect_entry(input logic [47:0] mac, input bit hit_expected, input bit port_expected, input string what);
    bit hit;
    bit port;
    query(mac, hit, port);
    check(hit == hit_expected && (!hit || port == port_expected),
          $sformatf("%s: query of %012h gives hit %0d port %0d, expected hit %0d port %0d", what, mac, hit, port,
                    hit_expected, port_expected));
  endtask

  // STIMULUS
  // Stations are unicast addresses, each in its own set of the table, with a home port.
  localparam int STATIONS = 48;
  logic [47:0] stations [STATIONS];
  int          station_port [STATIONS];
  bit          used_set [512];
  function automatic logic [47:0] fresh_unicast;
    logic [47:0] mac;
    do begin
      mac = {8'h0A, 8'($urandom), 32'($urandom)};
      mac[40] = 1'b0;
    end while (used_set[set_index(mac)]);
    used_set[set_index(mac)] = 1;
    return mac;
  endfunction

  function automatic void send(input frame_c frame);
    send_queue[frame.port].push_back(frame);
  endfunction

  // Random good and bad traffic on both ports
  task automatic random_traffic(input int frames_per_port, input int error_percent);
    for (int n = 0; n < 2 * frames_per_port; n++) begin
      frame_c      frame;
      int          p;
      int          s;
      logic [47:0] destination;
      payload_t    payload;
      int          choice;
      p = n % 2;
      do s = $urandom_range(0, STATIONS - 1); while (station_port[s] != p);
      choice = $urandom_range(0, 99);
      if (choice < 10)      destination = 48'hFFFF_FFFF_FFFF;
      else if (choice < 22) destination = {8'h01, 8'h00, 8'h5E, 8'($urandom_range(0, 3)), 16'($urandom)};
      else if (choice < 25) destination = {44'h0180_C200_000, 4'($urandom)};
      else if (choice < 28) destination = $urandom_range(0, 1) ? PORT_MAC_0 : PORT_MAC_1;
      else if (choice < 35) destination = {8'h0E, 8'($urandom), 32'($urandom)};
      else begin
        int t;
        t = $urandom_range(0, STATIONS - 1);
        destination = stations[t];
      end
      choice  = $urandom_range(0, 99);
      payload = (choice < 30) ? P_RAW : (choice < 40) ? P_IPV4_TCP : (choice < 55) ? P_IPV4_UDP :
                (choice < 60) ? P_IPV4_UDP_319 : (choice < 65) ? P_IPV4_UDP_320 : (choice < 69) ? P_IPV4_FRAGMENT :
                (choice < 73) ? P_IPV4_OPTIONS_UDP_319 : (choice < 76) ? P_IPV4_SHORT_UDP :
                (choice < 79) ? P_IPV6_VERSION : (choice < 85) ? P_PTP_EVENT : (choice < 91) ? P_PTP_GENERAL :
                P_DOUBLE_TAG;
      frame = make_frame(p, destination, stations[s], payload, $urandom_range(0, 3) == 0,
                         ($urandom_range(0, 4) == 0) ? $urandom_range(60, 1518) : $urandom_range(60, 200));
      if ($urandom_range(0, 99) < error_percent) begin
        case (only_error >= 0 ? only_error : $urandom_range(0, 10))
          0: frame.flags = 8'h80;
          1: frame.flags = 8'h40;
          2: frame.flags = 8'h20;
          3: frame.flags = 8'h10;
          4: frame.flags = 8'h88;
          5: frame.flags = 8'hD0;
          6: begin
            frame.delivery = CUT_ABORT;
            frame.cut_at   = (cut_override >= 0) ? cut_override : $urandom_range(0, frame.bytes.size() / 4 - 1);
          end
          7: begin frame.delivery = CUT_RESTART; frame.cut_at = $urandom_range(1, frame.bytes.size() / 4 - 1); end
          8: frame.delivery = CUT_NO_LAST;
          9: frame.delivery = CUT_AFTER_LAST;
          10: begin frame.delivery = CUT_DOWN; frame.cut_at = $urandom_range(0, frame.bytes.size() / 4 - 1); end
        endcase
      end
      decide(frame);
      send(frame);
      if (frame.delivery != CUT_RESTART && $urandom_range(0, 49) == 0) begin
        frame_c stray;
        stray = make_frame(p, destination, stations[s], P_RAW, 0, 60);
        stray.delivery = STRAY;
        decide(stray);
        send(stray);
      end
      while (send_queue[p].size() > 2) @(posedge clk);
    end
    // A good frame last on each port, so that a restarted frame is always cut
    for (int p = 0; p < 2; p++) begin
      frame_c frame;
      frame = make_frame(p, 48'hFFFF_FFFF_FFFF, stations[p], P_RAW, 0, 64);
      decide(frame);
      send(frame);
    end
  endtask

  task automatic wait_quiet;
    int idle;
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (send_queue[0].size() == 0 && send_queue[1].size() == 0 && beats[0].size() == 0 && beats[1].size() == 0 &&
          !rx_valid[0] && !rx_valid[1] && !transit_head_valid[0] && !transit_head_valid[1] &&
          !g_reader[0].transit_busy && !g_reader[1].transit_busy && !g_reader[0].host_busy && !g_reader[1].host_busy &&
          (!host_rx_head_valid[0] || !host_reader_on[0]) && (!host_rx_head_valid[1] || !host_reader_on[1]))
        idle++;
      else
        idle = 0;
    end
  endtask

  task automatic check_drained(input string when);
    for (int q = 0; q < 2; q++) begin
      check(expected_transit[q].size() == 0, $sformatf("%s: %0d frames never left transit queue %0d", when,
                                                       expected_transit[q].size(), q));
      while (expected_host[q].size() > 0 && expected_host[q][0].host_may_drop) void'(expected_host[q].pop_front());
      check(expected_host[q].size() == 0, $sformatf("%s: %0d frames never left host queue %0d", when,
                                                    expected_host[q].size(), q));
      foreach (expected_host[q][i])
        $display("  host queue %0d still expects frame %0d (%0d bytes, delivery %0d, payload %0d)", q,
                 expected_host[q][i].id, expected_host[q][i].bytes.size(), expected_host[q][i].delivery,
                 expected_host[q][i].payload);
      foreach (expected_transit[q][i])
        $display("  transit queue %0d still expects frame %0d (%0d bytes, delivery %0d)", q,
                 expected_transit[q][i].id, expected_transit[q][i].bytes.size(), expected_transit[q][i].delivery);
      expected_transit[q] = '{};
      expected_host[q] = '{};
    end
  endtask

  // Sends one frame and waits until the switch has settled it.
  task automatic send_one(input frame_c frame);
    decide(frame);
    send(frame);
    wait_quiet();
  endtask


  // A broadcast frame of 60 bytes from an address, sent and settled.
  function automatic frame_c broadcast(input int p, input logic [47:0] source, input int length);
    frame_c frame;
    frame = make_frame(p, 48'hFFFF_FFFF_FFFF, source, P_RAW, 0, length);
    decide(frame);
    return frame;
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(0, address, '0, value);
  endtask

  // Three addresses of one set that no station uses
  task automatic same_set(output logic [47:0] first, output logic [47:0] second, output logic [47:0] third);
    logic [47:0] candidate;
    first = fresh_unicast();
    do begin
      candidate = {8'h0A, 8'($urandom), 32'($urandom)};
      candidate[40] = 1'b0;
    end while (set_index(candidate) != set_index(first));
    second = candidate;
    do begin
      candidate = {8'h0A, 8'($urandom), 32'($urandom)};
      candidate[40] = 1'b0;
    end while (set_index(candidate) != set_index(first) || candidate == second);
    third = candidate;
  endtask

  always @(posedge clk) if (debug && cycle < 60)
    $display("debug %0t rst %0d valid %0d ready %0d kind %0d data %08h | transit1 head %0d host0 head %0d | model good %0d",
             $realtime, rst_n, rx_valid[0], rx_ready[0], rx_word[0].kind, rx_word[0].data, transit_head_valid[1],
             host_rx_head_valid[0], counters[0][0]);
  int refused_events = 0;
  always @(posedge clk) if (rst_n && irq_events[0]) refused_events++;

  task automatic wait_until(input int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic check_table_register(input logic [15:0] address, input int expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == 32'(expected), $sformatf("%s: register %04h reads %0d, expected %0d", what, address, value, expected));
  endtask

  task automatic check_entries(input int expected, input string what);
    logic [31:0] value;
    read_register(16'h0602, value);
    check(int'(value[10:0]) == expected, $sformatf("%s: %0d entries, expected %0d", what, value[10:0], expected));
  endtask

  initial begin
    logic [31:0] value;
    logic [47:0] first_source;
    frame_c      first_frame;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("only_error=%d", only_error));
    debug = $test$plusargs("debug");
    void'($value$plusargs("cut_at=%d", cut_override));
    if ($test$plusargs("no_stalls")) source_stalls = 0;
    for (int s = 0; s < STATIONS; s++) begin
      stations[s]     = fresh_unicast();
      station_port[s] = s % 2;
    end
    // A frame offered from the first cycle after reset. The clear that follows reset discards its learn.
    rx_up = 2'b11;
    first_source = fresh_unicast();
    first_frame = broadcast(0, first_source, 60);
    first_frame.learn = 0;
    send(first_frame);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Reset values
    access(0, 16'h0600, '0, value);
    check(value[0] == 1'b1, $sformatf("LEARN_CONTROL after reset %08h", value));
    access(0, 16'h0601, '0, value);
    check(value[23:0] == 24'd300000, $sformatf("LEARN_AGEING after reset %0d", value[23:0]));
    access(0, 16'h0602, '0, value);
    check(value[16] == 1'b1, "LEARN_STATUS shows no clear just after reset");
    for (int p = 0; p < 2; p++) begin
      access(0, port_register(p, 0), '0, value);
      check(value == '0, "MCAST_FILTER_LO after reset");
      access(0, port_register(p, 1), '0, value);
      check(value == '0, "MCAST_FILTER_HI after reset");
    end
    // Every PCP low class, so that every forwarded frame uses the low-class transit queue read here
    access(1, 16'h0609, 32'h0, value);
    // The model counts the frame offered after reset when its status word is taken, and the
    // switch at most 13 cycles later (decision, receive time and host commit), so the counters
    // are read once that frame has settled.
    while (in_flight[0].size() > 0) @(posedge clk);
    repeat (24) @(posedge clk);
    check_counters("after reset");
    foreach (unlisted[i]) begin
      access(1, unlisted[i], 32'hFFFF_FFFF, value);
      access(0, unlisted[i], '0, value);
      check(value == '0, $sformatf("unlisted address %04h reads %08h", unlisted[i], value));
    end
    repeat (520) @(posedge clk);
    access(0, 16'h0602, '0, value);
    check(value[16] == 1'b0 && value[10:0] == 11'd0, $sformatf("LEARN_STATUS %08h 520 cycles after reset", value));
    expect_entry(first_source, 0, 0, "source of a frame settled during the clear");
    wait_quiet();
    check_drained("frame in the first cycle after reset");
    check_counters("frame in the first cycle after reset");

    // Multicast filters
    for (int p = 0; p < 2; p++) begin
      multicast_filter[p] = {32'($urandom), 32'($urandom)};
      access(1, port_register(p, 0), multicast_filter[p][31:0], value);
      access(1, port_register(p, 1), multicast_filter[p][63:32], value);
      access(0, port_register(p, 1), '0, value);
      check(value == multicast_filter[p][63:32], "MCAST_FILTER_HI reads back");
    end

    // Stations announce themselves with broadcasts, then random traffic without errors
    for (int s = 0; s < STATIONS; s++) begin
      frame_c frame;
      frame = make_frame(station_port[s], 48'hFFFF_FFFF_FFFF, stations[s], P_RAW, 0, 64);
      decide(frame);
      send(frame);
    end
    wait_quiet();
    check_drained("announcements");
    for (int s = 0; s < STATIONS; s++)
      expect_entry(stations[s], table_port.exists(stations[s]), table_port.exists(stations[s]) ? 1'(table_port[stations[s]]) : 1'b0,
                   "station learned");
    access(0, 16'h0602, '0, value);
    check(value[10:0] == 11'(STATIONS), $sformatf("LEARN_STATUS shows %0d entries, expected %0d", value[10:0], STATIONS));
    check_counters("announcements");

    random_traffic(300, 0);
    wait_quiet();
    check_drained("random traffic");
    check_counters("random traffic");

    // Errors and cuts
    random_traffic(300, 30);
    wait_quiet();
    check_drained("errors and cuts");
    check_counters("errors and cuts");
    for (int p = 0; p < 2; p++)
      $display("port %0d frames by delivery: sent %0d, abort %0d, down %0d, restart %0d, no RX_LAST %0d, data after RX_LAST %0d, stray %0d",
               p, delivered[p][0], delivered[p][1], delivered[p][2], delivered[p][3], delivered[p][4], delivered[p][5],
               delivered[p][6]);


    // Ingress hold time of 64-byte frames sent back to back on one port
    source_stalls = 0;
    hold_check    = 1;
    for (int n = 0; n < 12; n++) begin
      frame_c frame;
      frame = make_frame(0, {8'h0E, 8'($urandom), 32'($urandom)}, stations[0], P_RAW, 0, 60);
      decide(frame);
      send(frame);
    end
    for (int n = 0; n < 12; n++) send(broadcast(0, stations[0], 60));
    wait_quiet();
    hold_check    = 0;
    source_stalls = 1;
    check(hold_measured >= 23, $sformatf("only %0d hold times measured", hold_measured));
    check_drained("hold time");

    // A full host receive queue: 32 frames are kept, the rest refused and counted
    host_reader_on[0] = 0;
    host_dropped_pulses[0] = 0;
    for (int n = 0; n < 40; n++) begin
      frame_c frame;
      frame = broadcast(0, stations[0], 60);
      if (n >= 32) begin
        frame.host_may_drop = 1;
        counters[0][HOST_DROPS]++;
      end
      send(frame);
    end
    wait_quiet();
    check(host_dropped_pulses[0] == 8, $sformatf("%0d host_rx_dropped pulses for 8 refused frames", host_dropped_pulses[0]));
    host_reader_on[0] = 1;
    wait_quiet();
    check_drained("host queue full");
    check_counters("host queue full");

    // A full set: the third address is refused, counted and raises the interrupt event
    begin
      logic [47:0] a, b, c;
      frame_c      frame;
      int          entries_before;
      same_set(a, b, c);
      read_register(16'h0602, value);
      entries_before = int'(value[10:0]);
      send(broadcast(0, a, 60));
      wait_quiet();
      send(broadcast(0, b, 60));
      wait_quiet();
      frame = broadcast(0, c, 60);
      frame.learn = 0;
      send(frame);
      wait_quiet();
      check_table_register(16'h0606, 1, "full set");
      check(refused_events == 1, $sformatf("%0d refused events for one refused learn", refused_events));
      check_entries(entries_before + 2, "full set");
      expect_entry(a, 1, 0, "first of a full set");
      expect_entry(b, 1, 0, "second of a full set");
      expect_entry(c, 0, 0, "refused third of a full set");

      // A frame for the refused address is unknown unicast and goes to the other port
      frame = make_frame(1, c, stations[1], P_RAW, 0, 80);
      decide(frame);
      check(frame.to_transit && !frame.to_host, "model: refused address is not treated as unknown");
      send(frame);
      wait_quiet();
      check_drained("full set");
    end

    // Both ports learn one address in the same cycle: one entry, on port 1, one move
    begin
      logic [47:0] e;
      frame_c      frame0, frame1;
      int          entries_before;
      int          moves_before;
      e = fresh_unicast();
      read_register(16'h0602, value);
      entries_before = int'(value[10:0]);
      read_register(16'h0607, value);
      moves_before = int'(value);
      source_stalls = 0;
      frame0 = broadcast(0, e, 60);
      frame1 = broadcast(1, e, 60);
      send_queue[0].push_back(frame0);
      send_queue[1].push_back(frame1);
      wait_quiet();
      source_stalls = 1;
      table_port[e] = 1;
      check_entries(entries_before + 1, "both ports learn one address");
      check_table_register(16'h0607, moves_before + 1, "both ports learn one address, moves");
      expect_entry(e, 1, 1, "both ports learn one address");
      check_drained("both ports learn one address");
    end

    // A station moves to the other port: one move, then frames to it follow the new port
    begin
      frame_c frame;
      int     moves_before;
      read_register(16'h0607, value);
      moves_before = int'(value);
      send(broadcast(1, stations[4], 60));
      wait_quiet();
      check_table_register(16'h0607, moves_before + 1, "station moved, moves");
      expect_entry(stations[4], 1, 1, "station moved");
      frame = make_frame(0, stations[4], stations[6], P_IPV4_UDP, 0, 100);
      decide(frame);
      check(frame.to_transit && !frame.filtered, "model: a moved station is not reached from the old port");
      send(frame);
      frame = make_frame(1, stations[4], stations[5], P_IPV4_UDP, 0, 100);
      decide(frame);
      check(frame.filtered, "model: a moved station is not filtered on its new port");
      send(frame);
      wait_quiet();
      check_drained("station moved");
    end

    // Learning disabled: a learn is taken and discarded
    begin
      logic [47:0] f;
      frame_c      frame;
      f = fresh_unicast();
      access(1, 16'h0600, 32'd0, value);
      learning_enabled = 0;
      send(broadcast(0, f, 60));
      wait_quiet();
      expect_entry(f, 0, 0, "learning disabled");
      access(1, 16'h0600, 32'd1, value);
      learning_enabled = 1;
      check_drained("learning disabled");
    end

    // Flush: every entry goes, the bit reads as zero, a query after it misses
    access(1, 16'h0600, 32'h101, value);
    table_port.delete();
    read_register(16'h0600, value);
    check(value[8] == 1'b0 && value[0] == 1'b1, $sformatf("LEARN_CONTROL reads %08h after a flush", value));
    expect_entry(stations[2], 0, 0, "station after a flush");
    repeat (520) @(posedge clk);
    check_entries(0, "after a flush");
    check_counters("before ageing");

    // Ageing with a period of 1 ms (50,000 cycles)
    begin
      logic [47:0] a, b, c, d, e;
      int          written;
      int          learned;
      same_set(a, b, c);
      d = fresh_unicast();
      e = fresh_unicast();
      access(1, 16'h0601, 32'd1, value);
      written = cycle;
      send(broadcast(0, a, 60));
      wait_quiet();
      send(broadcast(0, b, 60));
      wait_quiet();

      // The first sweep starts one period after the write and takes at least 1,536 cycles
      wait_until(written + 50000 + 300);
      read_register(16'h0602, value);
      check(value[17] == 1'b1, $sformatf("LEARN_STATUS %08h shows no sweep 300 cycles after a period", value));

      // After the first sweep both seen bits are clear. A is learned again, so C takes B's way.
      wait_until(written + 50000 + 2000);
      send(broadcast(0, a, 60));
      wait_quiet();
      send(broadcast(0, c, 60));
      wait_quiet();
      expect_entry(a, 1, 0, "ageing, refreshed address");
      expect_entry(b, 0, 0, "ageing, address replaced after the sweep cleared its seen bit");
      expect_entry(c, 1, 0, "ageing, address that took the free way");
      check_table_register(16'h0606, 1, "ageing, no refusal");

      // D is removed between one and two periods after its last frame
      send(broadcast(1, d, 60));
      wait_quiet();
      learned = last_taken[1];
      wait_until(learned + 50000 - 200);
      expect_entry(d, 1, 1, "ageing, one period less 200 cycles after the learn");
      wait_until(learned + 100000 + 200);
      expect_entry(d, 0, 0, "ageing, two periods and 200 cycles after the learn");
      check_entries(0, "ageing, every entry aged");
      check_table_register(16'h0608, 3, "ageing, entries removed by sweeps");

      // A period of zero stops the sweeps
      access(1, 16'h0601, 32'd0, value);
      written = cycle;
      send(broadcast(0, e, 60));
      wait_quiet();
      wait_until(written + 2 * 50000 + 2000);
      expect_entry(e, 1, 0, "ageing stopped");
    end
    table_port.delete();
    check_counters("end");
    $display("transit frames %0d %0d, host frames %0d %0d", transit_received[0], transit_received[1],
             host_received[0], host_received[1]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
