// Switch ingress of one port: parses received frames and writes them to the transit and host queues.
module switch_ingress
  import aoip_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  // RECEIVE BRIDGE
  input  logic             in_valid,
  output logic             in_ready,
  input  rx_word_t         in_word,
  input  logic             in_abort,
  input  logic             rx_up,

  // CONFIGURATION
  input  logic [1:0][47:0] port_mac,
  input  logic [63:0]      multicast_filter,
  input  logic [7:0]       pcp_class,       // bit k: PCP k is high class
  input  logic [1:0][11:0] pvid,            // PVID of each port
  input  logic [2:0]       default_pcp,
  input  logic             vlan_filter,
  input  logic             other_port_up,

  // LEARNING TABLE
  output logic             lookup_valid,
  input  logic             lookup_ready,
  output logic [47:0]      lookup_mac,
  input  logic             lookup_rsp_valid,
  input  logic             lookup_rsp_hit,
  input  logic             lookup_rsp_port,
  output logic             learn_valid,
  input  logic             learn_ready,
  output logic [47:0]      learn_mac,

  // MEMBERSHIP TABLE
  output logic             member_valid,
  input  logic             member_ready,
  output logic [11:0]      member_vid,
  input  logic             member_rsp_valid,
  input  logic [2:0]       member_rsp,      // {host, port 1, port 0}

  // RECEIVE TIME
  output logic             stamp_valid,
  output logic [23:0]      stamp,
  input  logic             stamp_time_valid,
  input  logic [47:0]      stamp_seconds,
  input  logic [29:0]      stamp_nanoseconds,

  // QUEUES: BOTH TRANSIT CLASSES OF THE OTHER PORT, HOST RECEIVE OF THIS ONE
  output logic             queue_valid,
  output tx_word_t         queue_word,
  output logic             transit_commit,
  output logic             transit_abort,
  output logic             transit_high_commit,
  output logic             transit_high_abort,
  output logic [4:0]       transit_meta,
  output logic             host_commit,
  output logic             host_abort,
  output logic [97:0]      host_meta,

  // COUNTER EVENTS
  output logic             count_good,
  output logic             count_fcs_error,
  output logic             count_runt,
  output logic             count_oversize,
  output logic             count_rx_error,
  output logic             count_cut,
  output logic             count_forwarded,
  output logic             count_filtered,
  output logic             count_to_host,
  output logic             count_vlan_ingress,
  output logic             count_vlan_port,
  output logic             count_vlan_host,
  output logic             count_forwarded_high,
  output logic             count_stamp_timeout,
  output logic             count_down_drop
);

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_PTP  = 16'h88F7;
  localparam logic [15:0] UDP_PTP_EVENT  = 16'd319;
  localparam logic [15:0] UDP_PTP_GENERAL = 16'd320;

  // Top six bits of the complemented IEEE 802.3 CRC-32 over the six destination bytes
  function automatic logic [5:0] group_hash(input logic [47:0] mac);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 8; i++) begin
        crc = (crc[0] ^ mac[47 - 8 * b - 7 + i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc[31:26];
  endfunction

  // CONTROL STATE
  typedef enum logic [1:0] {
    RECEIVE = 2'd0,
    SETTLE  = 2'd1,
    TIME    = 2'd2
  } state_t;

  state_t state;
  logic   frame_open;                  // RX_FIRST taken, status not yet
  logic   orphan_run;                  // discarding words outside a frame
  logic   rx_up_previous;
  logic   take;
  logic   cut_now;
  logic   cut_done;                    // count the cut and drop its lookup
  logic   first_blocked;
  logic   running;                     // low in reset and in the first cycle after it

  // An RX_FIRST that finds a frame open is held for one cycle, so the open
  // frame is aborted in the queues before the new sop is written.
  assign first_blocked = in_valid && in_word.kind == RX_FIRST && frame_open;
  assign in_ready      = running && state == RECEIVE && rx_up && !in_abort && !first_blocked;
  assign take          = in_valid && in_ready;
  assign cut_now       = frame_open && (in_abort || (rx_up_previous && !rx_up) || first_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      frame_open     <= 1'b0;
      orphan_run     <= 1'b0;
      rx_up_previous <= 1'b0;
      cut_done       <= 1'b0;
    end else begin
      running        <= 1'b1;
      rx_up_previous <= rx_up;
      cut_done       <= cut_now;
      if (cut_now) begin
        frame_open <= 1'b0;
      end else if (take) begin
        if (in_word.kind == RX_FIRST)       frame_open <= 1'b1;
        else if (in_word.kind == RX_STATUS) frame_open <= 1'b0;
      end
      if (take) orphan_run <= in_word.kind != RX_FIRST && !frame_open;
    end
  end

  // STAGE ONE: QUEUE WRITE AND PARSE
  logic       word_valid;
  logic       word_status;
  rx_word_t   word;
  logic [4:0] word_index;
  logic       orphan_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_status  <= 1'b0;
      orphan_start <= 1'b0;
    end else begin
      word_valid   <= take && (in_word.kind == RX_FIRST || (frame_open && in_word.kind != RX_STATUS));
      word_status  <= take && frame_open && in_word.kind == RX_STATUS;
      orphan_start <= take && in_word.kind != RX_FIRST && !frame_open && !orphan_run;
    end
  end

  always_ff @(posedge clk) begin
    if (take) word <= in_word;
  end

  assign queue_valid     = word_valid;
  assign queue_word.data = word.data;
  assign queue_word.sop  = word.kind == RX_FIRST;
  assign queue_word.eop  = word.kind == RX_LAST;
  assign queue_word.lane = (word.kind == RX_LAST) ? word.lane : 2'd0;

  logic word_first;

  assign word_first = word_valid && word.kind == RX_FIRST;

  always_ff @(posedge clk) begin
    if (word_first)                              word_index <= 5'd1;
    else if (word_valid && word_index != 5'd31) word_index <= word_index + 5'd1;
  end

  // HEADER FIELDS
  logic [47:0] destination;
  logic [47:0] source;
  logic        vlan_tagged;
  logic [15:0] tci;
  logic [15:0] ethertype;
  logic [7:0]  ip_first;                // version and IHL, or the PTP messageType byte
  logic [12:0] ip_fragment;             // fragment offset
  logic [7:0]  ip_protocol;
  logic [15:0] udp_port;
  logic        udp_seen;
  logic        last_seen;
  logic        malformed;               // a data word after RX_LAST
  logic [4:0]  base_index;              // word index of the EtherType word that follows any tag
  logic [4:0]  udp_index;

  assign base_index = vlan_tagged ? 5'd4 : 5'd3;
  assign udp_index  = base_index + 5'd1 + {1'b0, ip_first[3:0]};

  always_ff @(posedge clk) begin
    if (word_first) begin
      destination[47:16] <= word.data;
      vlan_tagged    <= 1'b0;
      tci       <= '0;
      udp_seen  <= 1'b0;
      last_seen <= 1'b0;
      malformed <= 1'b0;
    end else if (word_valid) begin
      if (word.kind == RX_LAST) last_seen <= 1'b1;
      if (last_seen)            malformed <= 1'b1;

      if (word_index == 5'd1) begin
        destination[15:0] <= word.data[31:16];
        source[47:32]     <= word.data[15:0];
      end
      if (word_index == 5'd2) source[31:0] <= word.data;
      if (word_index == 5'd3 && word.data[31:16] == ETHERTYPE_VLAN) begin
        vlan_tagged <= 1'b1;
        tci    <= word.data[15:0];
      end
      if (word_index == base_index) begin
        ethertype <= word.data[31:16];
        ip_first  <= word.data[15:8];
      end
      if (word_index == base_index + 5'd2) begin
        ip_fragment <= word.data[28:16];
        ip_protocol <= word.data[7:0];
      end
      if (word_index > base_index + 5'd2 && word_index == udp_index) begin
        udp_port <= word.data[31:16];
        udp_seen <= 1'b1;
      end
    end
  end

  // DESTINATION CLASS
  // Registered the cycle after the destination is complete, well before the status word.
  logic [47:0] destination_next;
  logic        destination_own;
  logic        destination_broadcast;
  logic        destination_group;
  logic        destination_link_local;
  logic        group_selected;
  logic        lookup_wanted;

  assign destination_next = {destination[47:16], word.data[31:16]};

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 5'd1) begin
      destination_own        <= destination_next == port_mac[0] || destination_next == port_mac[1];
      destination_broadcast  <= destination_next == 48'hFFFF_FFFF_FFFF;
      destination_group      <= destination_next[40];
      destination_link_local <= destination_next[47:4] == 44'h0180_C200_000;
    end
    group_selected <= multicast_filter[group_hash(destination)];
  end

  // PROTOCOL CLASS
  logic       is_ptp_ethernet;
  logic       is_ipv4;
  logic       is_udp;
  logic [2:0] frame_class;

  assign is_ptp_ethernet = ethertype == ETHERTYPE_PTP;
  assign is_ipv4 = ethertype == ETHERTYPE_IPV4 && ip_first[7:4] == 4'd4 && ip_first[3:0] >= 4'd5;
  assign is_udp  = is_ipv4 && ip_protocol == 8'd17 && ip_fragment == '0 && udp_seen;

  always_comb begin
    if (is_ptp_ethernet)                          frame_class = ip_first[3] ? 3'd6 : 3'd5;
    else if (is_udp && udp_port == UDP_PTP_EVENT)   frame_class = 3'd3;
    else if (is_udp && udp_port == UDP_PTP_GENERAL) frame_class = 3'd4;
    else if (is_udp)                              frame_class = 3'd2;
    else if (is_ipv4)                             frame_class = 3'd1;
    else                                          frame_class = 3'd0;
  end

  // LOOKUP
  // A lookup still in flight for a cut frame is answered and ignored, and
  // the next frame's lookup waits for it.
  logic lookup_waiting;
  logic lookup_stale;
  logic lookup_hit;
  logic lookup_port;
  logic lookup_busy;
  logic lookup_open;

  assign lookup_busy = lookup_valid || lookup_waiting;
  assign lookup_open = lookup_wanted || (lookup_busy && !lookup_stale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_wanted  <= 1'b0;
      lookup_valid   <= 1'b0;
      lookup_waiting <= 1'b0;
      lookup_stale   <= 1'b0;
      lookup_hit     <= 1'b0;
      lookup_port    <= 1'b0;
    end else begin
      if (word_first || cut_done) begin
        lookup_wanted <= 1'b0;
        lookup_hit    <= 1'b0;
        if (lookup_busy) lookup_stale <= 1'b1;
      end else if (word_valid && word_index == 5'd1) begin
        lookup_wanted <= !destination_next[40] && destination_next != port_mac[0] && destination_next != port_mac[1];
      end else if (lookup_wanted && !lookup_busy) begin
        lookup_wanted <= 1'b0;
      end

      if (lookup_wanted && !lookup_busy) lookup_valid <= 1'b1;
      else if (lookup_ready)             lookup_valid <= 1'b0;

      if (lookup_valid && lookup_ready) lookup_waiting <= 1'b1;
      else if (lookup_rsp_valid)        lookup_waiting <= 1'b0;

      if (lookup_rsp_valid) begin
        lookup_stale <= 1'b0;
        if (!lookup_stale) begin
          lookup_hit  <= lookup_rsp_hit;
          lookup_port <= lookup_rsp_port;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_wanted && !lookup_busy) lookup_mac <= destination;
  end

  // MEMBERSHIP LOOKUP
  // Made once per frame after the word that holds any tag, or at the status
  // word of a frame too short to have one. A stale answer is handled as for
  // the learning table.
  logic       member_wanted;
  logic       member_asked;             // this frame's lookup is wanted or made
  logic       member_waiting;
  logic       member_stale;
  logic       member_busy;
  logic       member_open;
  logic [2:0] member;
  logic       vid_tagged;               // tagged with a VID other than 0
  logic       vid_matches_other;        // frame VID is the other port's PVID
  logic [11:0] frame_vid;

  assign member_busy = member_valid || member_waiting;
  assign member_open = member_wanted || (member_busy && !member_stale);
  assign frame_vid   = (vlan_tagged && tci[11:0] != '0) ? tci[11:0] : pvid[PORT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_wanted  <= 1'b0;
      member_asked   <= 1'b0;
      member_valid   <= 1'b0;
      member_waiting <= 1'b0;
      member_stale   <= 1'b0;
      member         <= '0;
    end else begin
      if (word_first || cut_done) begin
        member_wanted <= 1'b0;
        member_asked  <= 1'b0;
        if (member_busy) member_stale <= 1'b1;
      end else if (!member_asked && ((word_valid && word_index == 5'd3) || word_status)) begin
        member_wanted <= 1'b1;
        member_asked  <= 1'b1;
      end else if (member_wanted && !member_busy) begin
        member_wanted <= 1'b0;
      end

      if (member_wanted && !member_busy) member_valid <= 1'b1;
      else if (member_ready)             member_valid <= 1'b0;

      if (member_valid && member_ready) member_waiting <= 1'b1;
      else if (member_rsp_valid)        member_waiting <= 1'b0;

      if (member_rsp_valid) begin
        member_stale <= 1'b0;
        if (!member_stale) member <= member_rsp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (member_wanted && !member_busy) begin
      member_vid        <= frame_vid;
      vid_tagged        <= vlan_tagged && tci[11:0] != '0;
      vid_matches_other <= frame_vid == pvid[!PORT];
    end
  end

  // STATUS
  logic        status_held;
  logic [3:0]  status_errors;           // FCS error, runt, oversize, RX_ER
  logic        status_overflow;         // cut at a full bridge: counts only as cut

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held <= 1'b0;
    end else if (word_status) begin
      status_held <= 1'b1;
    end else if (state == RECEIVE) begin
      status_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_status) begin
      status_errors   <= word.data[31:28];
      status_overflow <= word.data[27];
      stamp         <= word.data[23:0];
    end
  end

  // RECEIVE TIME WAIT
  // port_time answers each request once and in order, so an answer belongs
  // to the oldest request still owed one. A request not answered within 32
  // cycles is abandoned but stays owed, and its late answer is discarded
  // even when it comes after the next frame's request. Owed requests that
  // see no answer for 256 cycles while no frame waits are taken as lost. With
  // three owed a frame's host copy is aborted at once.
  localparam int STAMP_LIMIT  = 32;
  localparam int STAMP_FORGET = 255;

  logic [1:0] stamp_owed;
  logic [5:0] stamp_wait;               // cycles since this frame's request
  logic [7:0] stamp_quiet;              // cycles without a request or an answer
  logic       stamp_answer;             // the answer to this frame's request
  logic       stamp_timeout;
  logic       stamp_full;
  logic       stamp_forget;

  assign stamp_answer  = state == TIME && stamp_time_valid && !stamp_valid && stamp_owed == 2'd1;
  assign stamp_timeout = state == TIME && !stamp_answer && stamp_wait == 6'(STAMP_LIMIT);
  assign stamp_full    = stamp_owed == '1;
  assign stamp_forget  = state != TIME && stamp_owed != '0 && stamp_quiet == 8'(STAMP_FORGET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_owed  <= '0;
      stamp_wait  <= '0;
      stamp_quiet <= '0;
    end else begin
      if (stamp_forget) stamp_owed <= '0;
      else              stamp_owed <= stamp_owed + 2'(stamp_valid) - 2'(stamp_time_valid && stamp_owed != '0);

      if (stamp_valid || stamp_time_valid)             stamp_quiet <= '0;
      else if (stamp_owed != '0 && stamp_quiet != '1) stamp_quiet <= stamp_quiet + 8'd1;

      if (state != TIME)    stamp_wait <= '0;
      else if (stamp_valid) stamp_wait <= 6'd1;
      else                  stamp_wait <= stamp_wait + 6'd1;
    end
  end

  // DECISION
  logic decide;
  logic frame_cut;
  logic frame_good;
  logic frame_ptp;
  logic to_host;
  logic to_transit;
  logic filtered;
  logic learn_source;
  logic high_class;
  logic vlan_drop;                      // ingress port not a member of the frame VID
  logic port_allowed;
  logic host_allowed;
  logic forward;                        // to the other port, before its link state
  logic host_copy;
  logic transit_copy;
  logic counted_filtered;

  assign decide     = state == SETTLE && status_held && !lookup_open && !member_open && !learn_valid;
  assign frame_cut  = !last_seen || malformed || status_overflow;
  assign frame_good = status_errors == '0 && !frame_cut;
  assign frame_ptp  = frame_class >= 3'd3;
  assign filtered   = !destination_group && lookup_hit && lookup_port == PORT;

  always_comb begin
    to_host    = 1'b0;
    to_transit = 1'b0;
    if (frame_ptp || destination_own || destination_link_local) begin
      to_host = 1'b1;
    end else if (destination_broadcast) begin
      to_host    = 1'b1;
      to_transit = 1'b1;
    end else if (destination_group) begin
      to_host    = group_selected;
      to_transit = 1'b1;
    end else begin
      to_transit = !filtered;
    end
  end

  assign learn_source = !source[40] && source != '0;

  // Membership applies only with filtering on. An untagged or VID 0 frame
  // leaves the other port untagged, so it goes there only where that port's
  // PVID is its VID.
  assign high_class   = pcp_class[vlan_tagged ? tci[15:13] : default_pcp];
  assign vlan_drop    = vlan_filter && !member[{1'b0, PORT}];
  assign port_allowed = !vlan_filter || (member[{1'b0, !PORT}] && (vid_tagged || vid_matches_other));
  assign host_allowed = !vlan_filter || member[2];
  assign forward      = to_transit && !vlan_drop && port_allowed;
  assign transit_copy = frame_good && forward && other_port_up;
  assign host_copy    = frame_good && to_host && !vlan_drop && host_allowed;
  assign counted_filtered = !frame_ptp && !destination_own && !destination_link_local && !destination_group && filtered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= RECEIVE;
      transit_commit  <= 1'b0;
      transit_abort   <= 1'b0;
      transit_high_commit <= 1'b0;
      transit_high_abort  <= 1'b0;
      host_commit     <= 1'b0;
      host_abort      <= 1'b0;
      stamp_valid     <= 1'b0;
      learn_valid     <= 1'b0;
      count_good      <= 1'b0;
      count_fcs_error <= 1'b0;
      count_runt      <= 1'b0;
      count_oversize  <= 1'b0;
      count_rx_error  <= 1'b0;
      count_cut       <= 1'b0;
      count_forwarded <= 1'b0;
      count_filtered  <= 1'b0;
      count_to_host   <= 1'b0;
      count_vlan_ingress   <= 1'b0;
      count_vlan_port      <= 1'b0;
      count_vlan_host      <= 1'b0;
      count_forwarded_high <= 1'b0;
      count_stamp_timeout  <= 1'b0;
      count_down_drop      <= 1'b0;
    end else begin
      transit_commit      <= decide && transit_copy && !high_class;
      transit_high_commit <= decide && transit_copy && high_class;

      // A cut is aborted in the cycle after it is seen, ahead of the next
      // frame's sop, because a queue takes a sop over an open frame as a bad
      // frame and would count it as a drop.
      transit_abort      <= (decide && !(transit_copy && !high_class)) || cut_now;
      transit_high_abort <= (decide && !(transit_copy && high_class)) || cut_now;
      host_abort         <= (decide && !(host_copy && !stamp_full)) || cut_now || stamp_timeout;
      host_commit        <= stamp_answer;
      stamp_valid        <= decide && host_copy && !stamp_full;

      count_good      <= decide && frame_good;
      count_fcs_error <= decide && status_errors[3] && !status_overflow;
      count_runt      <= decide && status_errors[2] && !status_overflow;
      count_oversize  <= decide && status_errors[1] && !status_overflow;
      count_rx_error  <= decide && status_errors[0] && !status_overflow;
      count_cut       <= (decide && frame_cut) || cut_done || orphan_start;
      count_forwarded <= decide && transit_copy;
      count_filtered  <= decide && frame_good && !vlan_drop && counted_filtered;
      count_to_host   <= stamp_answer;

      count_vlan_ingress   <= decide && frame_good && vlan_drop;
      count_vlan_port      <= decide && frame_good && !vlan_drop && to_transit && !port_allowed;
      count_vlan_host      <= decide && frame_good && !vlan_drop && to_host && !host_allowed;
      count_forwarded_high <= decide && transit_copy && high_class;
      count_stamp_timeout  <= stamp_timeout || (decide && host_copy && stamp_full);
      count_down_drop      <= decide && frame_good && forward && !other_port_up;

      // A frame dropped by membership is not learned.
      if (decide && frame_good && learn_source && !vlan_drop) learn_valid <= 1'b1;
      else if (learn_ready)                                   learn_valid <= 1'b0;

      unique case (state)
        RECEIVE: if (take && in_word.kind == RX_STATUS && frame_open) state <= SETTLE;
        SETTLE:  if (decide && host_copy && !stamp_full) state <= TIME;
                 else if (decide)                        state <= RECEIVE;
        TIME:    if (stamp_answer || stamp_timeout) state <= RECEIVE;
        default: state <= RECEIVE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      learn_mac    <= source;
      transit_meta <= {high_class, vlan_tagged, frame_class};
    end
    if (stamp_answer) begin
      host_meta <= {stamp_seconds, stamp_nanoseconds, tci, vlan_tagged, frame_class};
    end
  end

  // CHECKS
  // A sop must reach the queues only after all three have closed the frame
  // before it, and never with a commit or abort, or a queue counts a bad frame.
  logic transit_open;
  logic transit_high_open;
  logic host_open;
  logic queue_first;

  assign queue_first = queue_valid && queue_word.sop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_open      <= 1'b0;
      transit_high_open <= 1'b0;
      host_open         <= 1'b0;
    end else begin
      if (queue_first)                          transit_open <= 1'b1;
      else if (transit_commit || transit_abort) transit_open <= 1'b0;
      if (queue_first)                                    transit_high_open <= 1'b1;
      else if (transit_high_commit || transit_high_abort) transit_high_open <= 1'b0;
      if (queue_first)                          host_open <= 1'b1;
      else if (host_commit || host_abort)       host_open <= 1'b0;
    end
  end

  // The reset is sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic settled;

  settle_counter u_settle (.clk (clk), .settled (settled));

  always_ff @(posedge clk) begin
    if (settled && rst_n && queue_first)
      assert (!transit_open && !transit_high_open && !host_open && !transit_commit && !transit_abort
              && !transit_high_commit && !transit_high_abort && !host_commit && !host_abort)
      else $error("switch_ingress: sop written while a queue holds an open frame or closes one");
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
