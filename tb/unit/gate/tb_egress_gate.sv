// Testbench for the egress gate against a cycle model of its rules, with real frame queues and models of its neighbours.
module tb_egress_gate;
  import aoip_pkg::*;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  always #10 clk = ~clk;

  localparam longint INF = 64'sh3FFF_FFFF_FFFF_FFFF;

  logic        rst_n    = 1'b0;
  longint      cyc      = 0;            // number of the cycle that ends at the next edge
  logic [31:0] now_base = 32'h0;
  logic [31:0] now;

  assign now = now_base + 32'(cyc);

  always @(posedge clk) cyc <= cyc + 1;

  // DUT SIGNALS
  logic                 audio_valid = 1'b0;
  logic                 audio_ready;
  tx_word_t             audio_word  = '0;
  logic [2:0]           queue_head_valid;
  logic [2:0][10:0]     queue_head_bytes;
  logic [2:0][15:0]     queue_head_meta;
  logic [2:0][31:0]     queue_head_time;
  logic [2:0]           queue_start;
  logic [2:0]           queue_drop;
  logic [2:0]           queue_valid;
  logic [2:0]           queue_ready;
  tx_word_t [2:0]       queue_word;
  logic                 tx_valid;
  logic                 tx_ready;
  logic                 bridge_ready = 1'b0;
  tx_word_t             tx_word;
  logic                 tx_up   = 1'b1;
  logic                 port_up = 1'b1;
  logic [3:0][15:0]     gate_wire_cycles = '0;
  logic                 gate_hold = 1'b0;
  logic                 tick      = 1'b0;
  logic                 tick_jump = 1'b0;
  logic [15:0]          egress_reserve = 16'd25;
  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr  = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ready;
  logic [31:0]          reg_rdata;
  logic                 out_frame_start;
  logic [1:0]           out_frame_class;
  logic [15:0]          out_frame_meta;
  logic [9:0]           out_line_delay;
  logic [2:0]           drop_valid;
  logic [2:0][15:0]     drop_meta;
  logic                 drop_event;

  // The bridge's core side is reset with the core and with the tx domain.
  assign tx_ready = bridge_ready && tx_up && rst_n;

  // The transit queue here is the gate's low-class queue 3, and its high-class queue 2 is tied off.
  logic [3:0]       gate_queue_start;
  logic [3:0]       gate_queue_drop;
  logic [3:0]       gate_queue_ready;
  logic [3:0]       gate_drop_valid;
  logic [3:0][15:0] gate_drop_meta;

  egress_gate #(.META_BITS(16)) dut (
    .clk, .rst_n, .now,
    .audio_valid, .audio_ready, .audio_word,
    .queue_head_valid({queue_head_valid[2], 1'b0, queue_head_valid[1:0]}),
    .queue_head_bytes({queue_head_bytes[2], 11'd0, queue_head_bytes[1:0]}),
    .queue_head_meta({queue_head_meta[2], 16'd0, queue_head_meta[1:0]}),
    .queue_head_time({queue_head_time[2], 32'd0, queue_head_time[1:0]}),
    .queue_start(gate_queue_start), .queue_drop(gate_queue_drop),
    .queue_valid({queue_valid[2], 1'b0, queue_valid[1:0]}), .queue_ready(gate_queue_ready),
    .queue_word({queue_word[2], tx_word_t'('0), queue_word[1:0]}),
    .tx_valid, .tx_ready, .tx_word, .tx_up, .port_up,
    .gate_wire_cycles, .gate_hold, .tick, .tick_jump, .egress_reserve,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .out_frame_start, .out_frame_class, .out_frame_meta, .out_line_delay,
    .drop_valid(gate_drop_valid), .drop_meta(gate_drop_meta), .drop_event
  );

  assign queue_start = {gate_queue_start[3], gate_queue_start[1:0]};
  assign queue_drop  = {gate_queue_drop[3], gate_queue_drop[1:0]};
  assign queue_ready = {gate_queue_ready[3], gate_queue_ready[1:0]};
  assign drop_valid  = {gate_drop_valid[3], gate_drop_valid[1:0]};
  assign drop_meta   = {gate_drop_meta[3], gate_drop_meta[1:0]};

  // QUEUES
  // PTP, host and transit queues sized as in host_frames and the switch.
  logic [2:0]       wr_valid  = '0;
  tx_word_t [2:0]   wr_word   = '0;
  logic [2:0]       wr_commit = '0;
  logic [2:0][15:0] wr_meta   = '0;
  logic [2:0][13:0] wr_free_words;
  logic [2:0]       dropped_full;
  logic [2:0]       dropped_bad;
  logic [3:0]       transit_meta;
  tx_word_t [2:0]   peek_word;

  frame_queue #(.RAMS(1), .DESCRIPTORS(16), .META_BITS(16)) ptp_queue (
    .clk, .rst_n, .now,
    .wr_valid(wr_valid[0]), .wr_word(wr_word[0]), .wr_commit(wr_commit[0]), .wr_meta(wr_meta[0]),
    .wr_abort(1'b0), .wr_free_words(wr_free_words[0]),
    .frames_dropped_full(dropped_full[0]), .frames_dropped_bad(dropped_bad[0]),
    .rd_head_valid(queue_head_valid[0]), .rd_head_bytes(queue_head_bytes[0]),
    .rd_head_meta(queue_head_meta[0]), .rd_head_time(queue_head_time[0]),
    .rd_start(queue_start[0]), .rd_drop(queue_drop[0]),
    .rd_valid(queue_valid[0]), .rd_ready(queue_ready[0]), .rd_word(queue_word[0]),
    .rd_peek(1'b0), .rd_peek_index(10'd0), .rd_peek_word(peek_word[0])
  );

  frame_queue #(.RAMS(2), .DESCRIPTORS(32), .META_BITS(16)) host_queue (
    .clk, .rst_n, .now,
    .wr_valid(wr_valid[1]), .wr_word(wr_word[1]), .wr_commit(wr_commit[1]), .wr_meta(wr_meta[1]),
    .wr_abort(1'b0), .wr_free_words(wr_free_words[1]),
    .frames_dropped_full(dropped_full[1]), .frames_dropped_bad(dropped_bad[1]),
    .rd_head_valid(queue_head_valid[1]), .rd_head_bytes(queue_head_bytes[1]),
    .rd_head_meta(queue_head_meta[1]), .rd_head_time(queue_head_time[1]),
    .rd_start(queue_start[1]), .rd_drop(queue_drop[1]),
    .rd_valid(queue_valid[1]), .rd_ready(queue_ready[1]), .rd_word(queue_word[1]),
    .rd_peek(1'b0), .rd_peek_index(10'd0), .rd_peek_word(peek_word[1])
  );

  frame_queue #(.RAMS(8), .DESCRIPTORS(64), .META_BITS(4)) transit_queue (
    .clk, .rst_n, .now,
    .wr_valid(wr_valid[2]), .wr_word(wr_word[2]), .wr_commit(wr_commit[2]), .wr_meta(wr_meta[2][3:0]),
    .wr_abort(1'b0), .wr_free_words(wr_free_words[2]),
    .frames_dropped_full(dropped_full[2]), .frames_dropped_bad(dropped_bad[2]),
    .rd_head_valid(queue_head_valid[2]), .rd_head_bytes(queue_head_bytes[2]),
    .rd_head_meta(transit_meta), .rd_head_time(queue_head_time[2]),
    .rd_start(queue_start[2]), .rd_drop(queue_drop[2]),
    .rd_valid(queue_valid[2]), .rd_ready(queue_ready[2]), .rd_word(queue_word[2]),
    .rd_peek(1'b0), .rd_peek_index(10'd0), .rd_peek_word(peek_word[2])
  );

  assign queue_head_meta[2] = {12'd0, transit_meta};

  // RESULTS
  // Every check has a name, so that a planted fault can be traced to the check it must trip.
  int    passed = 0;
  int    failed = 0;
  int    fail_count[string];
  string inject = "";
  string test_case = "basic";

  function automatic bit planted(input string name);
    return inject == name;
  endfunction

  task automatic check(input bit condition, input string name, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (!fail_count.exists(name)) fail_count[name] = 0;
      fail_count[name]++;
      if (fail_count[name] <= 5) $display("FAIL %s cycle %0d: %s", name, cyc, message);
    end
  endtask

  // GATE CONSTANTS
  localparam int DECISION_LEAD = EGRESS_LATENCY + 4;   // decision to the earliest line start
  localparam int SETTLE        = 12;
  localparam int LIMIT_AGE     = 6;                    // the limit uses the look-ahead and reserve this old
  localparam int DUE_AGE       = 2;                    // entry 0 and the remainder as the gate sees them
  localparam int SEEN_DELAY    = 4;                    // first word to the look-ahead
  localparam int LATE_CLEAR    = DEADLINE_CYCLES - 1042;
  localparam int DELAY_LIMIT   = 512;
  localparam int BRIDGE_WORDS  = 32;
  localparam int BRIDGE_SEEN   = 2;
  localparam int FRAME_GAP     = 4;                    // last audio word to the next first word
  localparam int OVERHEAD      = 24;                   // preamble, SFD, FCS and gap, bytes

  // floor(1041.5625 k), the shortest whole-cycle distance to the pulse of t + k at 100 ppm
  function automatic longint tick_span(input int k);
    return (longint'(k) * 16665) / 16;
  endfunction

  function automatic longint deadline_term(input int k);
    return longint'(DEADLINE_CYCLES) + tick_span(k);
  endfunction

  // Earliest line start of batch t + 4: its pulse, less 41 cycles of early samples, one read,
  // 10 of checksum and header, and the egress latency.
  function automatic longint horizon_term();
    return tick_span(4) - 41 + 1 + 10 + EGRESS_LATENCY;
  endfunction

  // FRAME CONTENT
  function automatic logic [31:0] word_data(input int frame_id, input int index);
    return 32'(frame_id) * 32'd2654435761 ^ 32'(index) * 32'd40503 ^ 32'h5A5A_0000;
  endfunction

  // Queue frames start at lane 0, audio frames at lane 2 of word 0.
  function automatic int frame_words(input int bytes, input int lead);
    return (bytes + lead + 3) / 4;
  endfunction

  function automatic tx_word_t frame_word(input int frame_id, input int bytes, input int lead, input int index);
    tx_word_t word;
    word.data = word_data(frame_id, index);
    word.sop  = (index == 0);
    word.eop  = (index == frame_words(bytes, lead) - 1);
    word.lane = word.sop ? 2'(lead) : (word.eop ? 2'((bytes + lead - 1) % 4) : 2'd0);
    return word;
  endfunction

  function automatic int word_bytes(input tx_word_t word);
    if (word.sop) return 4 - int'(word.lane);
    if (word.eop) return int'(word.lane) + 1;
    return 4;
  endfunction

  function automatic int wire_cycles_of(input int bytes);
    return (2 * (bytes + OVERHEAD) + 4) / 5;
  endfunction

  function automatic longint max2(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint modulo(input longint a, input longint m);
    return ((a % m) + m) % m;
  endfunction

  // LINE LIMIT
  // In units of 4 ns. INF when entries 1 to 3 are zero.
  function automatic longint limit_units(input int w1, input int w2, input int w3, input longint reserve, input longint t0);
    longint best;
    longint sum;
    int     entry[3];
    entry = '{w1, w2, w3};
    if (w1 == 0 && w2 == 0 && w3 == 0) return INF;
    best = INF;
    sum  = 0;
    for (int k = 1; k <= 3; k++) begin
      sum += longint'(entry[k - 1]);
      if ((entry[k - 1] != 0 || planted("zero_terms")) && deadline_term(k) - sum - reserve < best)
        best = deadline_term(k) - sum - reserve;
    end
    if (!planted("horizon") && horizon_term() - sum < best) best = horizon_term() - sum;
    return 5 * (t0 + best);
  endfunction

  // NCO AND TICKS
  // Pulses where a 48-bit phase accumulator with the NCO increment carries, tick 0 at tick_origin.
  localparam longint NCO_RANGE = 64'sd1 << 48;

  longint nco_increment = NCO_NOMINAL;
  longint nco_start     = 0;
  longint tick_origin   = 0;

  function automatic longint pulse_at(input longint m);
    longint numerator;
    numerator = m * NCO_RANGE - nco_start;
    if (numerator >= 0) return tick_origin + (numerator + nco_increment - 1) / nco_increment;
    return tick_origin - (-numerator) / nco_increment;
  endfunction

  bit     ticks_on      = 0;
  longint tick_number   = -2;          // of the latest pulse
  longint media_count   = 0;           // of the latest pulse
  int     epoch         = 0;
  longint t0            = -1000000;
  longint jump_by       = 0;           // the next pulse moves the count by this instead of one
  longint jump_pulse    = -1000000;
  int     jump_backlog  = 0;           // batches of the earlier count still to send after a jump
  longint pulse_cycle_of[longint];     // by key_of(epoch, count)
  int     hold_pulses   = 2;           // pulses before decisions resume, after reset or a jump

  function automatic longint key_of(input int e, input longint due);
    return (longint'(e) << 40) + due;
  endfunction

  // QUEUE WRITERS
  typedef struct packed {
    int          id;
    int          cls;
    int          bytes;
    logic [15:0] meta;
    longint      committed;   // cycle of its commit
    longint      head_from;   // first cycle at the head
  } qframe_t;

  // One list for all classes, because Verilator mishandles arrays of queues.
  qframe_t to_write[$];
  qframe_t committed[$];          // committed and not started or dropped, oldest first

  function automatic int first_of(input bit in_committed, input int cls);
    if (in_committed) begin
      foreach (committed[i]) if (committed[i].cls == cls) return i;
    end else begin
      foreach (to_write[i]) if (to_write[i].cls == cls) return i;
    end
    return -1;
  endfunction

  function automatic int count_of(input bit in_committed, input int cls);
    int n;
    n = 0;
    if (in_committed) begin
      foreach (committed[i]) if (committed[i].cls == cls) n++;
    end else begin
      foreach (to_write[i]) if (to_write[i].cls == cls) n++;
    end
    return n;
  endfunction

  bit      writing[3]      = '{0, 0, 0};
  qframe_t write_frame[3];
  int      write_index[3]  = '{0, 0, 0};
  int      held[3]         = '{0, 0, 0};   // descriptors in use
  int      words_held[3]   = '{0, 0, 0};
  bit      hold_commit[3]  = '{0, 0, 0};   // write a frame's words but keep its commit back
  bit      commit_now[3]   = '{0, 0, 0};   // give the kept commit in the next cycle
  bit      commit_waiting[3] = '{0, 0, 0};
  int      next_frame_id   = 1;
  localparam int QUEUE_DESCRIPTORS[3] = '{16, 32, 64};
  localparam int QUEUE_WORDS[3]       = '{512, 1024, 4096};

  function automatic int queued(input int cls);
    return count_of(0, cls) + count_of(1, cls) + (writing[cls] ? 1 : 0);
  endfunction

  task automatic queue_frame(input int cls, input int bytes, input logic [15:0] meta);
    qframe_t frame;
    frame.id        = next_frame_id++;
    frame.cls       = cls;
    frame.bytes     = bytes;
    frame.meta      = (cls == 2) ? {12'd0, meta[3:0]} : meta;
    frame.committed = -1;
    frame.head_from = -1;
    to_write.push_back(frame);
  endtask

  task automatic run_writers(input longint c);
    for (int q = 0; q < 3; q++) begin
      wr_valid[q]  <= 1'b0;
      wr_commit[q] <= 1'b0;
      if (commit_waiting[q]) begin
        if (commit_now[q] || !hold_commit[q]) begin
          wr_commit[q] <= 1'b1;
          wr_meta[q]   <= write_frame[q].meta;
          write_frame[q].committed = c + 1;
          committed.push_back(write_frame[q]);
          commit_waiting[q] = 0;
          commit_now[q]     = 0;
          writing[q]        = 0;
        end
        continue;
      end
      if (!writing[q] && first_of(0, q) >= 0) begin
        int      n;
        int      i;
        i = first_of(0, q);
        n = frame_words(to_write[i].bytes, 0);
        if (words_held[q] + n + 4 <= QUEUE_WORDS[q] && held[q] < QUEUE_DESCRIPTORS[q] - 1) begin
          write_frame[q] = to_write[i];
          to_write.delete(i);
          writing[q]     = 1;
          write_index[q] = 0;
          words_held[q] += n;
          held[q]++;
        end
      end
      if (writing[q]) begin
        tx_word_t word;
        word = frame_word(write_frame[q].id, write_frame[q].bytes, 0, write_index[q]);
        wr_valid[q] <= 1'b1;
        wr_word[q]  <= word;
        write_index[q]++;
        if (word.eop) begin
          if (hold_commit[q] && !commit_now[q]) commit_waiting[q] = 1;
          else begin
            wr_commit[q] <= 1'b1;
            wr_meta[q]   <= write_frame[q].meta;
            write_frame[q].committed = c + 1;
            committed.push_back(write_frame[q]);
            writing[q]   = 0;
            commit_now[q] = 0;
          end
        end
      end
    end
  endtask

  // FLOWS AND AUDIO FRAMES
  typedef struct packed { int p; int c; int offset; longint first_due; } flow_t;
  flow_t flows[$];

  typedef struct packed {
    int     id;
    int     bytes;
    longint due;
    int     epoch;
    longint ready;
    int     wire_cycles;
  } aframe_t;

  aframe_t audio_pending[$];
  bit      batch_made[longint];       // by key_of(epoch, due)
  int      batch_size[longint];       // frames due at a tick of the current epoch
  longint  remaining[longint];        // look-ahead truth: wire cycles not yet seen started
  int      audio_offset  = 10;        // first word of a batch after the pulse of its due tick
  int      audio_spread  = 0;         // random extra delay of a batch, up to this
  int      audio_gap_max = 0;         // random extra idle cycles between frames, up to this
  int      audio_gap     = 0;

  // Earliest due tick of a flow's first packet when it starts at count n0 or later.
  function automatic longint first_boundary(input flow_t flow, input longint n0);
    longint n;
    n = n0 + modulo(longint'(flow.offset) - n0, flow.p);
    return n + flow.p;
  endfunction

  task automatic make_batch(input longint due);
    int     lengths[$];
    longint key;
    longint ready;
    key = key_of(epoch, due);
    if (batch_made.exists(key)) return;
    batch_made[key] = 1;
    foreach (flows[f])
      if (due >= flows[f].first_due && modulo(due, flows[f].p) == longint'(flows[f].offset % flows[f].p))
        lengths.push_back(HEADER_BYTES + 3 * flows[f].p * flows[f].c);
    lengths.sort();
    batch_size[due] = lengths.size();
    remaining[key]  = 0;
    ready = pulse_at(tick_number + (due - media_count)) + audio_offset
            + ((audio_spread > 0) ? longint'($urandom_range(0, audio_spread)) : 0);
    foreach (lengths[i]) begin
      aframe_t frame;
      frame.id    = next_frame_id++;
      frame.bytes = lengths[i];
      frame.due   = due;
      frame.epoch = epoch;
      frame.ready = ready;
      frame.wire_cycles  = wire_cycles_of(lengths[i]);
      audio_pending.push_back(frame);
      remaining[key] += longint'(frame.wire_cycles);
    end
  endtask

  // Frames that are not flows: lengths and times at random, in no look-ahead figure.
  task automatic loose_audio(input longint ready, input int count);
    for (int i = 0; i < count; i++) begin
      aframe_t frame;
      frame.id    = next_frame_id++;
      frame.bytes = $urandom_range(72, 1230);
      frame.due   = -1;
      frame.epoch = -1;
      frame.ready = ready;
      frame.wire_cycles  = wire_cycles_of(frame.bytes);
      audio_pending.push_back(frame);
    end
  endtask

  // LOOK-AHEAD
  typedef struct packed { longint cycle; longint key; int cycles; int epoch; } seen_t;
  seen_t  seen_events[$];
  int     seen_delay    = SEEN_DELAY;
  int     fig_epoch     = 0;
  longint fig_count     = 0;            // media count the figures refer to
  int     lookahead_mode = 0;           // 0 follows the frames, 1 random sequences, 2 set by the case
  bit     lookahead_junk = 0;           // arbitrary values in the three cycles after a pulse
  int     forced[4]      = '{0, 0, 0, 0};
  int     random_entry[4] = '{0, 0, 0, 0};
  int     hold_mode      = 0;           // 0 never, 1 after jumps, 2 random, 3 set by the case
  bit     hold_forced    = 0;
  longint hold_until     = -1;
  int     hold_extra     = 0;

  task automatic frame_seen(input longint c, input aframe_t frame);
    if (frame.epoch < 0) return;
    seen_events.push_back('{cycle: c + seen_delay, key: key_of(frame.epoch, frame.due), cycles: frame.wire_cycles, epoch: frame.epoch});
  endtask

  function automatic int figure(input longint due);
    longint key;
    key = key_of(fig_epoch, due);
    if (!remaining.exists(key)) return 0;
    if (remaining[key] <= 0) return 0;
    return (remaining[key] > 65535) ? 65535 : int'(remaining[key]);
  endfunction

  // Random look-ahead: shifted at each pulse, entry 0 falling to zero at a random cycle of the
  // tick or not at all, the later entries falling at random between pulses, with zeros and
  // saturated figures.
  longint entry0_falls = 0;
  int     waiting = 0;                // cycles in a row with a decision cycle, a head and no start

  task automatic random_lookahead(input longint next);
    if (next == t0 + 1) begin
      random_entry[0] = random_entry[1];
      random_entry[1] = random_entry[2];
      random_entry[2] = random_entry[3];
      case ($urandom_range(0, 11))
        0, 1:    random_entry[3] = 0;
        2:       random_entry[3] = 65535;
        3:       random_entry[3] = $urandom_range(1, 60);
        4, 5, 6: random_entry[3] = $urandom_range(100, 1400);
        default: random_entry[3] = $urandom_range(900, 2400);
      endcase
      if ($urandom_range(0, 5) == 0) random_entry[1] = 0;
      if ($urandom_range(0, 5) == 0) random_entry[2] = $urandom_range(0, 3000);
      if (random_entry[0] == 0 && $urandom_range(0, 2) != 0) random_entry[0] = $urandom_range(1, 900);
      entry0_falls = t0 + $urandom_range(4, 1150);
    end else if (next > t0 + 3 && next < pulse_at(tick_number + 1) - 1) begin
      if (next >= entry0_falls) random_entry[0] = 0;
      else if (random_entry[0] > 1 && $urandom_range(0, 49) == 0) random_entry[0] = $urandom_range(1, random_entry[0] - 1);
      // falls come more often while heads wait for the limit, so that the age of the limit's
      // values decides when they start
      for (int k = 1; k < 4; k++)
        if (random_entry[k] > 1 && random_entry[k] != 65535 && $urandom_range(0, (waiting > 10) ? 15 : 2999) == 0)
          random_entry[k] = ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(random_entry[k] / 2, random_entry[k] - 1);
      if (waiting > 10 && $urandom_range(0, 63) == 0)
        for (int k = 1; k < 4; k++) random_entry[k] = 0;
    end
  endtask

  task automatic drive_lookahead(input longint c);
    longint next;
    next = c + 1;
    while (seen_events.size() != 0 && seen_events[0].cycle <= next) begin
      seen_t event_seen;
      event_seen = seen_events.pop_front();
      if (remaining.exists(event_seen.key)) remaining[event_seen.key] -= longint'(event_seen.cycles);
    end
    if (lookahead_mode == 1) random_lookahead(next);
    for (int k = 0; k < 4; k++) begin
      int value;
      case (lookahead_mode)
        0:       value = figure(fig_count + k);
        1:       value = random_entry[k];
        default: value = forced[k];
      endcase
      if (lookahead_junk && next > t0 && next <= t0 + 3) value = $urandom_range(0, 3000);
      gate_wire_cycles[k] <= 16'(value);
    end

    // gate_hold, set in the cycle after a jump pulse
    case (hold_mode)
      1:       gate_hold <= (next > jump_pulse && (old_unseen() > 0 || next <= jump_pulse + hold_extra));
      2: begin
        if (next > hold_until && $urandom_range(0, 2999) == 0) hold_until = next + $urandom_range(1, 300);
        gate_hold <= (next <= hold_until);
      end
      3:       gate_hold <= hold_forced;
      default: gate_hold <= 1'b0;
    endcase
  endtask

  // AUDIO EGRESS
  aframe_t audio_current;
  bit      audio_active    = 0;
  int      audio_index     = 0;
  longint  audio_last_word = -100;
  int      audio_started   = 0;
  int      audio_cut       = 0;
  int      audio_discarded = 0;

  task automatic run_audio(input longint c, input bit taken);
    if (taken) begin
      if (audio_index == 0) begin
        frame_seen(c, audio_current);
        audio_started++;
      end
      audio_index++;
      if (audio_index == frame_words(audio_current.bytes, BUFFER_LEAD)) begin
        audio_active    = 0;
        audio_last_word = c;
        audio_gap       = (audio_gap_max > 0) ? $urandom_range(0, audio_gap_max) : 0;
      end
    end

    // A tx reset cuts the frame, and the egress discards while the port is down.
    if (!tx_up && audio_active) begin
      if (audio_index == 0) frame_seen(c, audio_current);
      else audio_cut++;
      audio_active = 0;
    end
    if (!(port_up && tx_up)) begin
      if (audio_active && audio_index == 0) begin
        frame_seen(c, audio_current);
        audio_discarded++;
        audio_active = 0;
      end
      while (audio_pending.size() != 0 && audio_pending[0].ready <= c + 1) begin
        aframe_t gone;
        gone = audio_pending.pop_front();
        frame_seen(c, gone);
        audio_discarded++;
      end
    end

    if (!audio_active && port_up && tx_up && audio_pending.size() != 0 && audio_pending[0].ready <= c + 1
        && c + 1 >= audio_last_word + FRAME_GAP + audio_gap) begin
      audio_current = audio_pending.pop_front();
      audio_active  = 1;
      audio_index   = 0;
    end

    audio_valid <= audio_active;
    if (audio_active) audio_word <= frame_word(audio_current.id, audio_current.bytes, BUFFER_LEAD, audio_index);
  endtask

  // BRIDGE
  // 32 words. The MAC takes a word when the line estimate begins its first byte, and the writer
  // sees the room two cycles later.
  longint bridge_free[$];          // cycle from which each held word's place is free
  bit     bridge_stalls = 0;

  task automatic drive_bridge(input longint c);
    if (!tx_up) bridge_free.delete();
    while (bridge_free.size() != 0 && bridge_free[0] <= c + 1) void'(bridge_free.pop_front());
    bridge_ready <= bridge_free.size() < BRIDGE_WORDS && !(bridge_stalls && $urandom_range(0, 5) == 0);
  endtask

  // GATE MODEL
  // One entry per cycle: what the gate saw, what the model makes of it, and the model's decision.
  typedef struct {
    int          g[4];
    bit          hold_in;
    longint      reserve;
    bit          port_ok;
    bit          audio_first;
    bit          hv[3];
    int          hb[3];
    logic [31:0] ht[3];
    bit          start_or_drop[3];
    logic [31:0] now_value;
    longint      age_limit[3];
    longint      head_limit[3];
    longint      t0;
    longint      tick_number;
    int          hold_pulses;
    bit          in_prog;
    int          prog_q;          // queue whose frame is in progress, from its start strobe to its last word, -1 none
    longint      busy_lo;
    longint      busy_hi;
    longint      late;            // w[-1] in units at the end of the cycle
    longint      late_lag[3];     // the same with each audio word worn down 0, 1 or 2 cycles later
    longint      wear;            // units this cycle's audio word wears off the remainder
    bit          dec_exact;
    bit          dec_lenient;
    bit          dec_strict;
    int          choice;          // class the model starts, -1 none, -2 not known after a cut frame
    bit          may[3];
    bit          must[3];
    bit          held_back[3];    // a head of an earlier class blocks
    bit          meets_lenient[3];
    bit          aged_certain[3];
    bit          unfit_certain[3];
    longint      limit_exact;
  } cycle_t;

  cycle_t H[64];

  function automatic int hx(input longint x);
    return int'(x & 64'd63);
  endfunction

  // Line estimate in units. After a frame cut by a tx reset the gate may or may not count its
  // overhead, so the estimate is then a range.
  longint busy_lo = 0;
  longint busy_hi = 0;
  longint late       = 0;
  longint late_clear = -1;
  bit     late_wears = 0;
  longint late_lag[3] = '{0, 0, 0};
  int     late_pulses = 0;             // pulses that found audio of the tick before still to start
  longint down_from   = 0;

  // Heads: the cycle each began and whether it met the rule under the loosest and the strictest
  // view.
  longint head_since[3]    = '{0, 0, 0};
  int     head_pulses[3]   = '{0, 0, 0};   // tick pulses from the cycle the head began
  bit     doomed[3]        = '{0, 0, 0};   // the head was valid while the port was down
  bit     flag_lenient[3]  = '{0, 0, 0};
  bit     flag_strict[3]   = '{0, 0, 0};
  longint unfit_from[3]    = '{-1, -1, -1};
  bit     head_reported[3] = '{0, 0, 0};
  int     live_run[3]      = '{0, 0, 0};

  // The rules fix the decision up to the age of the values it uses: the limit from the
  // look-ahead and reserve 0 to 6 cycles old, entry 0 and the late remainder each seen 0 to 2
  // cycles late, and the remainder worn down by an audio word 0 to 2 cycles after the bridge
  // takes it. The model follows all 189 such pipelines, each with its own met flags, and the
  // gate must decide exactly as one of them does throughout a run. The Windows model of the
  // specification is (6, 2, 2, 0).
  localparam int PIPELINES = 189;
  bit     alive[PIPELINES];
  bit     flag_pipe[PIPELINES][3];
  int     pipe_choice[PIPELINES];
  int     pipe_resets = 0;

  // Age and head limits as the gate uses them: a write takes effect in the second cycle after it.
  longint age_limit[3]       = '{50000, 100000, 100000};
  longint head_limit[3]      = '{25000, 25000, 25000};
  longint age_next[3]        = '{0, 0, 0};
  longint head_next[3]       = '{0, 0, 0};
  longint age_next_at[3]     = '{-1, -1, -1};
  longint head_next_at[3]    = '{-1, -1, -1};
  longint age_limit_from[3]  = '{0, 0, 0};

  // The non-audio frame between its decision and its last word.
  localparam int SQ_IDLE    = 0;
  localparam int SQ_CHOSEN  = 1;       // started, first word not yet taken
  localparam int SQ_SENDING = 2;
  localparam int SQ_DISCARD = 3;       // given up on a port loss before its first word
  localparam int SQ_CUT     = 4;       // cut by a tx reset after its first word
  int      sq_state  = SQ_IDLE;
  qframe_t sq_frame;
  int      sq_q      = -1;
  longint  sq_loss   = 0;
  int      sq_read   = 0;
  int      sq_sent   = 0;

  // The frame on the bridge side: -1 none, 0 audio, 1 to 3 a queue class plus one.
  int      bridge_class = -1;
  int      bridge_bytes = 0;
  longint  frame_start_lo = 0;
  longint  frame_start_hi = 0;
  bit      expect_sop = 0;
  aframe_t bridge_audio;

  // Expected counters. A drop whose kind the rules leave open counts in each kind it may have.
  typedef struct {
    int sent[3];
    int aged_min[3];
    int aged_max[3];
    int disc_min[3];
    int disc_max[3];
    int unfit_min[3];
    int unfit_max[3];
  } counts_t;
  counts_t counts;
  counts_t snapshot[256];

  // Records for the cases.
  typedef struct packed {
    int     cls;
    int     bytes;
    int     id;
    longint decision;
    longint tick;             // tick number of the decision
    longint begin_units;      // line start by the estimate
  } start_t;
  start_t  starts[$];
  longint  min_margin      = INF;     // units, every judged audio frame
  longint  min_margin_span = INF;     // units, frames due in the case's span of ticks
  longint  span_from       = 0;
  longint  span_to         = 0;
  bit      margin_check    = 0;
  int      judged          = 0;
  int      queued_delays   = 0;       // first words with a non-zero out_line_delay
  int      max_delay       = 0;
  longint  last_frame_end  = -1000;   // last word of a non-audio frame
  longint  last_audio_end  = -1000;   // last word of an audio frame

  task automatic reset_model;
    busy_lo = 0;
    busy_hi = 0;
    late = 0;
    late_clear = -1;
    late_wears = 0;
    late_lag = '{0, 0, 0};
    hold_pulses = 2;
    t0 = -1000000;
    sq_state = SQ_IDLE;
    sq_q = -1;
    bridge_class = -1;
    expect_sop = 0;
    for (int q = 0; q < 3; q++) begin
      head_since[q] = 0;
      head_pulses[q] = 0;
      doomed[q] = 0;
      flag_lenient[q] = 0;
      flag_strict[q] = 0;
      unfit_from[q] = -1;
      head_reported[q] = 0;
      live_run[q] = 0;
      age_limit[q] = (q == 0) ? 50000 : 100000;
      head_limit[q] = 25000;
      age_next_at[q] = -1;
      head_next_at[q] = -1;
      age_limit_from[q] = 0;
      counts.sent[q] = 0;
      counts.aged_min[q] = 0;
      counts.aged_max[q] = 0;
      counts.disc_min[q] = 0;
      counts.disc_max[q] = 0;
      counts.unfit_min[q] = 0;
      counts.unfit_max[q] = 0;
    end
    foreach (snapshot[i]) snapshot[i] = counts;
    for (int p = 0; p < PIPELINES; p++) begin
      alive[p] = 1;
      pipe_choice[p] = -1;
      for (int q = 0; q < 3; q++) flag_pipe[p][q] = 0;
    end
  endtask

  task automatic reset_history(input longint c);
    int x;
    x = hx(c);
    H[x].g = '{0, 0, 0, 0};
    H[x].hold_in = 0;
    H[x].reserve = longint'(egress_reserve);
    H[x].port_ok = 0;
    H[x].audio_first = 0;
    H[x].now_value = now;
    H[x].t0 = t0;
    H[x].tick_number = tick_number;
    H[x].hold_pulses = 2;
    H[x].in_prog = 0;
    H[x].prog_q = -1;
    H[x].busy_lo = 0;
    H[x].busy_hi = 0;
    H[x].late = 0;
    H[x].late_lag = '{0, 0, 0};
    H[x].wear = 0;
    H[x].dec_exact = 0;
    H[x].dec_lenient = 0;
    H[x].dec_strict = 0;
    H[x].choice = -1;
    H[x].limit_exact = INF;
    for (int q = 0; q < 3; q++) begin
      H[x].hv[q] = 0;
      H[x].hb[q] = 0;
      H[x].ht[q] = 0;
      H[x].start_or_drop[q] = 0;
      H[x].age_limit[q] = age_limit[q];
      H[x].head_limit[q] = head_limit[q];
      H[x].may[q] = 0;
      H[x].must[q] = 0;
      H[x].held_back[q] = 0;
      H[x].meets_lenient[q] = 0;
      H[x].aged_certain[q] = 0;
      H[x].unfit_certain[q] = 0;
    end
  endtask

  // The pulse of tick number tick_number + 1, seen in cycle c.
  task automatic take_pulse(input longint c);
    tick_number++;
    if (tick_jump) begin
      aframe_t kept[$];
      longint  old_count;
      int      old_epoch;
      old_count = media_count;
      old_epoch = epoch;
      media_count += jump_by;
      epoch++;
      jump_by    = 0;
      jump_pulse = c;
      // The batches due by old_count + jump_backlog leave now, back to back. Later ones are gone.
      foreach (audio_pending[i]) begin
        aframe_t frame;
        frame = audio_pending[i];
        if (frame.epoch == old_epoch && frame.due > old_count + jump_backlog) begin
          longint key;
          key = key_of(frame.epoch, frame.due);
          remaining[key] -= longint'(frame.wire_cycles);
          continue;
        end
        if (frame.epoch == old_epoch && frame.ready > c) frame.ready = c;
        kept.push_back(frame);
      end
      audio_pending = kept;
      foreach (flows[f]) flows[f].first_due = first_boundary(flows[f], media_count + 2);
    end else media_count++;
    pulse_cycle_of[key_of(epoch, media_count)] = c;
    fig_count = media_count;
    fig_epoch = epoch;
    for (longint due = media_count + 1; due <= media_count + 7; due++) make_batch(due);
  endtask

  function automatic int old_unseen();
    int n;
    n = 0;
    foreach (audio_pending[i]) if (audio_pending[i].epoch >= 0 && audio_pending[i].epoch < epoch) n++;
    if (audio_active && audio_index == 0 && audio_current.epoch >= 0 && audio_current.epoch < epoch) n++;
    foreach (seen_events[i]) if (seen_events[i].epoch < epoch) n++;
    return n;
  endfunction

  // SAMPLE
  // What the gate saw in cycle c.
  task automatic sample(input longint c);
    int x;
    x = hx(c);
    for (int k = 0; k < 4; k++) H[x].g[k] = int'(gate_wire_cycles[k]);
    H[x].hold_in     = gate_hold;
    H[x].reserve     = longint'(egress_reserve);
    H[x].port_ok     = port_up && tx_up;
    H[x].audio_first = audio_valid && audio_word.sop;
    H[x].now_value   = now;
    for (int q = 0; q < 3; q++) begin
      H[x].hv[q] = queue_head_valid[q];
      H[x].hb[q] = int'(queue_head_bytes[q]);
      H[x].ht[q] = queue_head_time[q];
      H[x].start_or_drop[q] = queue_start[q] || queue_drop[q];
      if (age_next_at[q] >= 0 && c >= age_next_at[q]) begin
        age_limit[q] = age_next[q];
        age_limit_from[q] = c;
        age_next_at[q] = -1;
      end
      if (head_next_at[q] >= 0 && c >= head_next_at[q]) begin
        head_limit[q] = head_next[q];
        head_next_at[q] = -1;
      end
      H[x].age_limit[q]  = age_limit[q];
      H[x].head_limit[q] = head_limit[q];
    end
    if (!(port_up && tx_up) && H[hx(c - 1)].port_ok) down_from = c;
    if (tick) begin
      t0 = c;
      if (tick_jump) hold_pulses = 2;
      else if (hold_pulses > 0) hold_pulses--;
      take_pulse(c);
    end
    H[x].t0          = t0;
    H[x].tick_number = tick_number;
    H[x].hold_pulses = hold_pulses;
    H[x].busy_lo     = busy_lo;
    H[x].busy_hi     = busy_hi;
  endtask

  // JUDGE A START
  // A start in cycle c is the decision of cycle c - 1. The exact model must agree, and every
  // gate that the rules allow must have been able to take it.
  task automatic judge_decision(input longint c, input int started);
    int y;
    int q;
    y = hx(c - 1);
    begin
      int  left;
      int  dropping;
      // A head dropped by the decision of cycle c - 1 holds back the later classes in that cycle.
      dropping = -1;
      for (int i = 2; i >= 0; i--) if (queue_drop[i]) dropping = i;
      left = 0;
      for (int p = 0; p < PIPELINES; p++) begin
        bit same;
        if (!alive[p]) continue;
        if (dropping >= 0 && pipe_choice[p] > dropping) pipe_choice[p] = -1;
        same = pipe_choice[p] == started || pipe_choice[p] == -2;
        if (planted("decision") && started >= 0) same = 0;
        if (alive[p] && !same) alive[p] = 0;
        if (alive[p]) left++;
      end
      if (left == 0) begin
        check(0, "decision", $sformatf("the gate %s in cycle %0d, no pipeline the rules allow agrees with its decisions so far (the model started class %0d, limit %0d units after the pulse, begin %0d)",
                                       (started < 0) ? "starts nothing" : $sformatf("starts class %0d", started + 1), c - 1,
                                       H[y].choice + 1, H[y].limit_exact - 5 * H[y].t0,
                                       max2(5 * (c - 1 + DECISION_LEAD), H[y].busy_lo) - 5 * H[y].t0));
        // Start again from every pipeline. Those dropped earlier carry stale met flags, which
        // matters only after a failure.
        pipe_resets++;
        for (int p = 0; p < PIPELINES; p++) alive[p] = 1;
      end
    end
    if (started >= 0) begin
      q = started;
      check(H[y].hv[q] ^ planted("start"), "start", $sformatf("class %0d started without a head", q + 1));
      check(!H[y].in_prog && !(planted("hold_progress") && c - last_frame_end < 100), "hold_progress",
            $sformatf("class %0d started while a frame was in progress", q + 1));
      check(!H[y].audio_first && !(planted("hold_audio") && c - last_audio_end < 300), "hold_audio",
            $sformatf("class %0d started while audio offered a first word", q + 1));
      check(c - 1 >= H[y].t0 + (planted("hold_tick") ? 300 : SETTLE), "hold_tick",
            $sformatf("class %0d decided %0d cycles after a pulse", q + 1, c - 1 - H[y].t0));
      check(H[y].hold_pulses == 0 && !(planted("hold_pulses") && tick_number < 5), "hold_pulses",
            $sformatf("class %0d started before the second pulse after a reset or jump", q + 1));
      check(!H[y].hold_in && !(planted("hold_gate") && c - jump_pulse < 6000), "hold_gate",
            $sformatf("class %0d started while gate_hold was high", q + 1));
      check(H[y].port_ok && !(planted("hold_port") && c - down_from < 3000), "hold_port",
            $sformatf("class %0d started while port_up or tx_up was low", q + 1));
      check(H[y].g[0] == 0 && H[y].late == 0 && !(planted("hold_batch") && H[y].g[1] != 0), "hold_batch",
            $sformatf("class %0d decided with entry 0 at %0d and the late remainder at %0d units", q + 1, H[y].g[0], H[y].late));
      check(H[y].meets_lenient[q] && !(planted("rule") && H[y].limit_exact < INF / 2), "rule",
            $sformatf("class %0d head of %0d bytes does not meet the rule under any limit of the last 6 cycles", q + 1, H[y].hb[q]));
      check(!H[y].aged_certain[q] && !(planted("age_start") && H[y].age_limit[q] < 10000), "age_start",
            $sformatf("class %0d head started over its age limit", q + 1));
      check(!H[y].unfit_certain[q] && !(planted("unfit_start") && H[y].head_limit[q] != 0
                                         && c - 1 - head_since[q] > H[y].head_limit[q] / 2), "unfit_start",
            $sformatf("class %0d head started past its head limit without having met the rule", q + 1));
      for (int i = 0; i < 3; i++) begin
        bit earlier;
        earlier = planted("order") ? (i > q) : (i < q);
        if (earlier && H[y].must[i]) check(0, "order", $sformatf("class %0d started while class %0d met the rule", q + 1, i + 1));
      end
    end

    // LIVENESS
    // A head that met the rule under every legal view in 8 decision cycles in a row, with the
    // inputs unchanged, has been started, or a head of an earlier class has.
    for (int i = 0; i < 3; i++) begin
      bit steady;
      steady = H[y].g == H[hx(c - 2)].g && H[y].reserve == H[hx(c - 2)].reserve && H[y].hb == H[hx(c - 2)].hb
               && H[y].busy_hi == H[hx(c - 2)].busy_hi && H[y].hv == H[hx(c - 2)].hv;
      if (H[y].must[i] && !H[y].held_back[i] && (!(started >= 0 && started <= i) || planted("live")) && steady) begin
        live_run[i]++;
        if (live_run[i] >= (planted("live") ? 1 : 8)) begin
          check(0, "live", $sformatf("class %0d head met the rule in 8 decision cycles and was not started", i + 1));
          live_run[i] = 0;
        end
      end else live_run[i] = 0;
    end
  endtask

  // JUDGE A DROP
  task automatic handle_drop(input longint c, input int q);
    int      i;
    qframe_t gone;
    longint  age;
    bit      disc_possible, disc_certain, aged_possible, aged_certain, unfit_possible;
    bit      d_kind, a_kind, u_kind;
    longint  limit_low, limit_high;
    check(queue_head_valid[q] ^ planted("drop"), "drop", $sformatf("class %0d dropped without a head", q + 1));
    i = first_of(1, q);
    if (i < 0) return;
    gone = committed[i];
    committed.delete(i);
    held[q]--;
    words_held[q] -= frame_words(gone.bytes, 0);
    check(drop_meta[q] == gone.meta + (planted("drop_meta") ? 16'd1 : 16'd0), "drop_meta",
          $sformatf("drop_meta of class %0d is %h, the head's meta %h", q + 1, drop_meta[q], gone.meta));

    // Discarded while port_up is low, otherwise aged, otherwise unfit. Each view the gate may
    // hold of the port, the age and the flag adds a kind.
    disc_possible = 0;
    disc_certain  = 1;
    for (longint j = c - 3; j <= c; j++) if (!H[hx(j)].port_ok) disc_possible = 1;
    for (longint j = c - 2; j <= c; j++) if (H[hx(j)].port_ok) disc_certain = 0;
    age = longint'(32'(now - queue_head_time[q]));
    limit_low  = min2(H[hx(c)].age_limit[q], H[hx(c - 2)].age_limit[q]);
    limit_high = max2(H[hx(c)].age_limit[q], H[hx(c - 2)].age_limit[q]);
    aged_possible  = limit_low != 0 && age > limit_low;
    aged_certain   = limit_high != 0 && H[hx(c - 2)].age_limit[q] != 0 && age - 2 > limit_high;
    unfit_possible = H[hx(c)].head_limit[q] != 0 && c - head_since[q] > H[hx(c)].head_limit[q] && !flag_strict[q];
    if (planted("drop_reason")) unfit_possible = 0;
    d_kind = disc_possible;
    a_kind = !disc_certain && aged_possible;
    u_kind = !disc_certain && !aged_certain && unfit_possible;
    check(d_kind || a_kind || u_kind, "drop_reason",
          $sformatf("class %0d head dropped at age %0d (limit %0d), %0d cycles at the head (limit %0d, met %0d), port up",
                    q + 1, age, limit_low, c - head_since[q], H[hx(c)].head_limit[q], flag_strict[q]));
    if (d_kind) counts.disc_max[q]++;
    if (a_kind) counts.aged_max[q]++;
    if (u_kind) counts.unfit_max[q]++;
    if (d_kind && !a_kind && !u_kind) counts.disc_min[q]++;
    if (a_kind && !d_kind && !u_kind) counts.aged_min[q]++;
    if (u_kind && !d_kind && !a_kind) counts.unfit_min[q]++;
    on_drop(c, q, gone, d_kind, a_kind, u_kind);
  endtask

  // AUDIO FRAME ON THE LINE
  task automatic audio_done(input longint c);
    longint last_byte;
    longint deadline;
    longint margin;
    longint m;
    if (bridge_audio.epoch != epoch || bridge_audio.epoch < 0) return;
    m = tick_number + (bridge_audio.due - media_count);
    last_byte = frame_start_hi + 2 * (8 + longint'(bridge_audio.bytes));
    deadline  = 5 * (pulse_at(m) + DEADLINE_CYCLES);
    margin    = deadline - last_byte;
    judged++;
    if (margin < min_margin) min_margin = margin;
    if (m >= span_from && m < span_to && margin < min_margin_span) min_margin_span = margin;
    if (margin_check)
      check(margin >= 5 * longint'(egress_reserve) + 32 + (planted("margin") ? 1000 : 0), "margin",
            $sformatf("audio frame of due tick %0d: last payload byte %0d units before its deadline, reserve %0d cycles",
                      bridge_audio.due, margin, egress_reserve));
  endtask

  // OBSERVE
  // Everything the gate did in cycle c, checked against the model of the cycles before.
  task automatic observe(input longint c);
    int      x;
    bit      transfer;
    bit      audio_taken;
    bit      prog_before;
    int      prog_q;
    int      started;
    bit      given_up[3];
    x = hx(c);
    transfer    = tx_valid && tx_ready;
    audio_taken = audio_valid && audio_ready;
    prog_before = sq_state != SQ_IDLE || bridge_class == 0;
    prog_q      = (sq_state != SQ_IDLE) ? sq_q : -1;
    given_up    = '{0, 0, 0};

    // HEADS
    // A head begins in the cycle after a start or drop of its queue, or when valid rises.
    for (int q = 0; q < 3; q++) begin
      if (H[hx(c - 1)].start_or_drop[q] && !planted("head_start") || H[x].hv[q] && !H[hx(c - 1)].hv[q]) begin
        head_since[q]    = c;
        head_pulses[q]   = 0;
        doomed[q]        = 0;
        for (int p = 0; p < PIPELINES; p++) flag_pipe[p][q] = 0;
        flag_lenient[q]  = 0;
        flag_strict[q]   = 0;
        unfit_from[q]    = -1;
        head_reported[q] = 0;
      end
      if (queue_head_valid[q]) begin
        int i;
        i = first_of(1, q);
        check(i >= 0, "model", $sformatf("queue %0d shows a head the writer did not commit", q));
        if (i >= 0) begin
          check(int'(queue_head_bytes[q]) == committed[i].bytes && queue_head_meta[q] == committed[i].meta
                && !(planted("model") && committed[i].bytes == 64), "model",
                $sformatf("queue %0d head differs from the frame committed", q));
          if (committed[i].head_from < 0) committed[i].head_from = c;
        end
      end
      check(!dropped_full[q] && !dropped_bad[q], "model", $sformatf("queue %0d dropped a frame at its commit", q));
    end

    // STARTS
    started = -1;
    for (int q = 0; q < 3; q++) begin
      if (queue_start[q]) begin
        check(!queue_drop[q] && started < 0, "start", $sformatf("class %0d started with a drop or a second start", q + 1));
        if (!queue_drop[q]) started = q;
      end
    end
    judge_decision(c, started);
    if (started >= 0) begin
      int i;
      i = first_of(1, started);
      check(sq_state == SQ_IDLE, "hold_progress", "a start while an earlier frame was not finished");
      if (i >= 0) begin
        sq_frame    = committed[i];
        committed.delete(i);
        sq_state    = SQ_CHOSEN;
        sq_q        = started;
        sq_read     = 0;
        sq_sent     = 0;
        starts.push_back('{cls: started, bytes: sq_frame.bytes, id: sq_frame.id, decision: c - 1,
                           tick: H[hx(c - 1)].tick_number, begin_units: -1});
        on_start(c, started, sq_frame);
      end
    end

    // DROPS
    for (int q = 0; q < 3; q++) if (queue_drop[q]) handle_drop(c, q);

    // AUDIO PATH
    if (audio_taken)
      check(transfer && tx_word == audio_word && !(planted("audio_path") && audio_word.eop), "audio_path",
            "audio word taken without the bridge taking the same word in the same cycle");
    if (transfer && !audio_taken) begin
      if (tx_word.sop) check(sq_state == SQ_CHOSEN, "frame", "a first word of no chosen frame");
      else check(sq_state == SQ_SENDING && bridge_class > 0, "frame", "a word outside a frame");
    end
    if (audio_taken && audio_word.sop)
      check((sq_state != SQ_CHOSEN && sq_state != SQ_SENDING) ^ planted("audio_wait"), "audio_wait",
            "an audio frame began while a non-audio frame was chosen or in progress");
    if (audio_valid && audio_word.sop && sq_state == SQ_IDLE && bridge_class < 0 && tx_up)
      check(tx_valid && tx_word == audio_word && audio_ready == tx_ready && !(planted("audio_first") && c % 3 == 0),
            "audio_first", "an idle gate did not pass the audio first word in its cycle");

    // FIRST WORDS
    if (transfer && tx_word.sop) begin
      longint lo;
      longint hi;
      longint base;
      base = 5 * (c + EGRESS_LATENCY);
      lo = max2(base, busy_lo);
      hi = max2(base, busy_hi);
      check((bridge_class < 0 || expect_sop) ^ planted("frame"), "frame", "a first word inside a frame");
      check(out_frame_start, "out_frame", "a first word without out_frame_start");
      check(longint'(out_line_delay) - (planted("line_delay") ? 1 : 0) >= lo - base && longint'(out_line_delay) <= hi - base
            && out_line_delay < DELAY_LIMIT, "line_delay",
            $sformatf("out_line_delay %0d, the line estimate gives %0d to %0d", out_line_delay, lo - base, hi - base));
      if (lo > base) queued_delays++;
      if (int'(out_line_delay) > max_delay) max_delay = int'(out_line_delay);
      expect_sop     = 0;
      frame_start_lo = lo;
      frame_start_hi = hi;
      bridge_bytes   = 0;
      if (audio_taken) begin
        bridge_class = 0;
        bridge_audio = audio_current;
        check(out_frame_class == 2'd0 && out_frame_meta == 16'd0, "out_frame", "an audio first word without class 0 and meta 0");
      end else if (sq_state == SQ_CHOSEN) begin
        check(port_up && tx_up, "loss", "a chosen frame's first word taken while the port was down");
        sq_state     = SQ_SENDING;
        bridge_class = sq_q + 1;
        counts.sent[sq_q]++;
        check(int'(out_frame_class) == sq_q + 1 && out_frame_meta == sq_frame.meta + (planted("out_frame") ? 16'd1 : 16'd0),
              "out_frame", $sformatf("first word of a class %0d frame with class %0d, meta %h (expected %h)",
                                     sq_q + 1, out_frame_class, out_frame_meta, sq_frame.meta));
        if (starts.size() != 0 && starts[$].id == sq_frame.id) starts[$].begin_units = hi;
        on_first_word(c, sq_q, sq_frame, hi);
      end
    end else check(!out_frame_start, "out_frame", "out_frame_start without a first word taken");

    // QUEUE READS
    // The gate reads only its chosen frame, to the bridge or, after a port loss, to nowhere.
    for (int q = 0; q < 3; q++) begin
      if (queue_valid[q] && queue_ready[q]) begin
        check(q == sq_q && sq_state != SQ_IDLE, "frame", $sformatf("queue %0d read outside a chosen frame", q));
        if (q == sq_q && sq_state != SQ_IDLE) begin
          check(queue_word[q] == frame_word(sq_frame.id, sq_frame.bytes, 0, sq_read), "model",
                $sformatf("queue %0d gave a wrong word %0d", q, sq_read));
          sq_read++;
          if (queue_word[q].eop) begin
            held[q]--;
            words_held[q] -= frame_words(sq_frame.bytes, 0);
            if (sq_state == SQ_DISCARD || sq_state == SQ_CUT) begin
              check(c - sq_loss <= frame_words(sq_frame.bytes, 0) + ((planted("tx_reset") && sq_state == SQ_CUT
                                                                       || planted("discard") && sq_state == SQ_DISCARD) ? -20 : 24),
                    (sq_state == SQ_DISCARD) ? "discard" : "tx_reset",
                    $sformatf("a frame given up in cycle %0d was read out only by cycle %0d", sq_loss, c));
              sq_state = SQ_IDLE;
              on_frame_end(c);
            end
          end
        end
      end
    end
    // WORDS
    if (transfer) begin
      int offset;
      offset = bridge_bytes;
      if (bridge_class > 0) begin
        tx_word_t expected;
        expected = frame_word(sq_frame.id, sq_frame.bytes, 0, sq_sent);
        if (planted("data") && sq_sent == 3) expected.data ^= 32'h1;
        check(tx_word == expected, "data", $sformatf("word %0d of a class %0d frame differs", sq_sent, bridge_class));
        sq_sent++;
      end
      if (bridge_class >= 0) bridge_bytes += word_bytes(tx_word);
      bridge_free.push_back((frame_start_lo + 2 * (8 + longint'(offset)) + 4) / 5 + BRIDGE_SEEN);
      if (tx_word.eop && bridge_class >= 0) begin
        busy_lo = frame_start_lo + 2 * (longint'(bridge_bytes) + OVERHEAD);
        busy_hi = frame_start_hi + 2 * (longint'(bridge_bytes) + OVERHEAD);
        if (bridge_class == 0) begin
          audio_done(c);
          last_audio_end = c;
        end else begin
          last_frame_end = c;
          check(sq_state == SQ_SENDING && sq_sent == frame_words(sq_frame.bytes, 0) && sq_read == sq_sent, "frame",
                "a queue frame ended on the bridge before all its words were read");
          sq_state = SQ_IDLE;
          on_frame_end(c);
        end
        bridge_class = -1;
      end
    end

    if ((sq_state == SQ_DISCARD || sq_state == SQ_CUT) && c - sq_loss == frame_words(sq_frame.bytes, 0) + 25)
      check(0, (sq_state == SQ_DISCARD) ? "discard" : "tx_reset", "a frame given up on a port loss was never read out");

    // PORT LOSS
    // A chosen frame is given up in the first cycle of a loss before its first word is taken, a
    // started one is finished, or cut with the bridge by a tx reset.
    if (sq_state == SQ_CHOSEN && !(port_up && tx_up)) begin
      sq_state = SQ_DISCARD;
      sq_loss  = c;
      given_up[sq_q] = 1;
      counts.disc_min[sq_q]++;
      counts.disc_max[sq_q]++;
      on_given_up(c, sq_q);
      if (sq_read == frame_words(sq_frame.bytes, 0)) sq_state = SQ_IDLE;
    end
    if (sq_state == SQ_SENDING && !tx_up) begin
      sq_state = SQ_CUT;
      sq_loss  = c;
    end
    if (!tx_up && bridge_class >= 0) begin
      busy_lo = frame_start_lo + 2 * longint'(bridge_bytes);
      busy_hi = frame_start_hi + 2 * (longint'(bridge_bytes) + OVERHEAD);
      bridge_class = -1;
      expect_sop   = 1;
    end

    // DROP OUTPUTS
    for (int q = 0; q < 3; q++) begin
      bit expected;
      expected = queue_drop[q] || given_up[q];
      check(drop_valid[q] == expected ^ (planted("drop_out") && q == 2 && c % 2 == 0), "drop_out",
            $sformatf("drop_valid of class %0d is %b, expected %b", q + 1, drop_valid[q], expected));
      if (given_up[q])
        check(drop_meta[q] == sq_frame.meta, "drop_meta", $sformatf("drop_meta %h of a frame given up, its meta %h", drop_meta[q], sq_frame.meta));
    end
    check(drop_event == ((queue_drop | {given_up[2], given_up[1], given_up[0]}) != 0) ^ planted("drop_event"), "drop_event",
          "drop_event differs from the drops of this cycle");

    // LATE REMAINDER
    // Entry 0 of the cycle before the pulse, worn down by audio frames that begin in the pulse
    // cycle or later, cleared 208 cycles after the pulse.
    if (tick) begin
      late       = 5 * longint'(H[hx(c - 1)].g[0]);
      late_clear = c + LATE_CLEAR;
      late_wears = 0;
      late_lag   = '{late, late, late};
      if (late != 0) late_pulses++;
    end
    if (late_clear >= 0 && c >= late_clear) begin
      late     = 0;
      late_lag = '{0, 0, 0};
    end
    if (audio_taken && audio_word.sop) late_wears = 1;
    H[x].wear = 0;
    if (audio_taken && late_wears && !planted("remainder"))
      H[x].wear = 2 * longint'(word_bytes(audio_word)) + (audio_word.sop ? 48 : 0);
    late = (late > H[x].wear) ? late - H[x].wear : 0;
    for (int lag = 0; lag < 3; lag++) begin
      longint fall;
      fall = (c - lag >= t0) ? H[hx(c - lag)].wear : 0;
      late_lag[lag] = (late_lag[lag] > fall) ? late_lag[lag] - fall : 0;
    end
    H[x].late     = late;
    H[x].late_lag = late_lag;
    H[x].in_prog = prog_before || started >= 0 || (audio_taken && audio_word.sop);
    H[x].prog_q  = (prog_q >= 0) ? prog_q : started;
  endtask

  // MODEL
  // The decision of cycle c by every pipeline, with the head as it stood the cycle before, and
  // the loosest and strictest views that every gate the rules allow lies between.
  task automatic model_cycle(input longint c);
    int     x;
    bit     base;
    longint r_lo;
    longint r_hi;
    longint lim_age[LIMIT_AGE + 1];
    bit     due_clear[27];
    longint lim_l;
    longint lim_s;
    longint begin_x;
    longint begin_l;
    longint begin_s;
    bit     blocking;
    x = hx(c);
    if (c >= trace_from && c <= trace_to)
      $display("trace %0d: pulse +%0d, hold %0d, in progress %0d, audio first %0d, look-ahead %0d %0d %0d %0d, remainder %0d, gate_hold %0d, port %0d, heads %b%b%b of %0d %0d %0d bytes for %0d %0d %0d cycles, doomed %b%b%b, busy %0d, start %b, drop %b",
               c, c - H[x].t0, H[x].hold_pulses, H[x].in_prog, H[x].audio_first, H[x].g[0], H[x].g[1], H[x].g[2], H[x].g[3],
               H[x].late, H[x].hold_in, H[x].port_ok, H[x].hv[0], H[x].hv[1], H[x].hv[2], H[x].hb[0], H[x].hb[1], H[x].hb[2],
               c - head_since[0], c - head_since[1], c - head_since[2], doomed[0], doomed[1], doomed[2],
               H[x].busy_lo - 5 * c, queue_start, queue_drop);
    if (c >= trace_from && c <= trace_to)
      $display("trace %0d: frame state %0d, bridge frame %0d, tx %b%b, audio %b%b%b, words read %0d, bridge %0d words",
               c, sq_state, bridge_class, tx_valid, tx_ready, audio_valid, audio_ready, audio_word.sop, sq_read, bridge_free.size());
    base = H[x].hold_pulses == 0 && c >= H[x].t0 + SETTLE && !H[x].in_prog && !H[x].audio_first;
    H[x].dec_exact   = base && H[hx(c - DUE_AGE)].g[0] == 0 && H[hx(c - DUE_AGE)].late == 0 && !H[x].hold_in && H[x].port_ok;
    H[x].dec_lenient = base && H[x].g[0] == 0 && H[x].late == 0 && !H[x].hold_in && H[x].port_ok;
    H[x].dec_strict  = H[x].dec_exact;
    for (longint j = c - LIMIT_AGE; j <= c; j++)
      if (H[hx(j)].g[0] != 0 || H[hx(j)].late_lag[0] != 0 || H[hx(j)].late_lag[1] != 0 || H[hx(j)].late_lag[2] != 0)
        H[x].dec_strict = 0;
    for (longint j = c - 2; j <= c; j++) if (H[hx(j)].hold_in || !H[hx(j)].port_ok) H[x].dec_strict = 0;

    for (int age = 0; age <= LIMIT_AGE; age++) begin
      int j;
      j = hx(c - age);
      lim_age[age] = limit_units(H[j].g[1], H[j].g[2], H[j].g[3], H[j].reserve, H[x].t0);
    end
    r_lo  = H[x].reserve;
    r_hi  = H[x].reserve;
    for (longint j = c - LIMIT_AGE; j <= c; j++) begin
      r_lo = min2(r_lo, H[hx(j)].reserve);
      r_hi = max2(r_hi, H[hx(j)].reserve);
    end
    lim_l = -INF;
    lim_s = INF;
    for (longint j = c - LIMIT_AGE; j <= c; j++) begin
      lim_l = max2(lim_l, limit_units(H[hx(j)].g[1], H[hx(j)].g[2], H[hx(j)].g[3], r_lo, H[x].t0));
      lim_s = min2(lim_s, limit_units(H[hx(j)].g[1], H[hx(j)].g[2], H[hx(j)].g[3], r_hi, H[x].t0));
    end
    begin_x = max2(5 * (c + DECISION_LEAD), H[x].busy_lo);
    begin_l = begin_x;
    begin_s = max2(5 * (c + DECISION_LEAD), H[x].busy_hi);
    H[x].limit_exact = lim_age[LIMIT_AGE];
    for (int p = 0; p < PIPELINES; p++) pipe_choice[p] = -1;
    for (int view = 0; view < 27; view++)
      due_clear[view] = base && !H[x].hold_in && H[x].port_ok && H[hx(c - view / 9)].g[0] == 0
                        && H[hx(c - (view / 3) % 3)].late_lag[view % 3] == 0;

    // A head that has seen 6 pulses since it began holds back every later class.
    blocking = 0;
    for (int q = 0; q < 3; q++) begin
      int     bytes;
      longint age;
      longint since;
      longint al;
      longint hl;
      bit     eligible;
      bit     aged_x;
      bit     aged_cert;
      bit     aged_poss;
      bit     unfit_cert;
      bit     unfit_poss;
      bit     meets_l;
      bit     meets_s;
      bit     meets_age[LIMIT_AGE + 1];
      bit     sure_age[LIMIT_AGE + 1];
      bit     dropped_now;
      longint age_now;
      bytes    = H[hx(c - 1)].hb[q];
      since    = c - head_since[q];
      eligible = (H[hx(c - 1)].hv[q] && head_since[q] <= c - 1 || planted("head_info")) && H[x].hv[q] && !doomed[q];
      age      = longint'(32'(H[x].now_value - H[hx(c - 1)].ht[q]));
      al       = H[x].age_limit[q];
      hl       = H[x].head_limit[q];
      aged_x     = al != 0 && age > al;
      aged_cert  = al != 0 && age - 1 > al;
      aged_poss  = al != 0 && age + 1 > al;
      unfit_cert = hl != 0 && since > hl && !flag_lenient[q];
      unfit_poss = hl != 0 && since > hl && !flag_strict[q];
      for (int age_view = 0; age_view <= LIMIT_AGE; age_view++) begin
        meets_age[age_view] = begin_x + 2 * (longint'(bytes) + OVERHEAD) <= lim_age[age_view];
        sure_age[age_view]  = meets_age[age_view] == (begin_s + 2 * (longint'(bytes) + OVERHEAD) <= lim_age[age_view]);
      end
      meets_l = begin_l + 2 * (longint'(H[x].hb[q]) + OVERHEAD) <= lim_l;
      meets_s = begin_s + 2 * (longint'(bytes) + OVERHEAD) <= lim_s;
      H[x].meets_lenient[q] = meets_l;
      H[x].aged_certain[q]  = aged_cert;
      H[x].unfit_certain[q] = unfit_cert;
      H[x].may[q]  = H[x].dec_lenient && H[x].hv[q] && !aged_cert && !unfit_cert && meets_l;
      H[x].must[q] = H[x].dec_strict && eligible && !aged_poss && !unfit_poss && meets_s;
      H[x].held_back[q] = blocking;

      // Each pipeline: its decision cycle, its met flag, its choice.
      for (int p = 0; p < PIPELINES; p++) begin
        int limit_view;
        bit dec;
        bit ok;
        if (!alive[p]) continue;
        limit_view = p / 27;
        dec = due_clear[p % 27];
        ok  = eligible && !aged_x && !(hl != 0 && since > hl && !flag_pipe[p][q]) && meets_age[limit_view];
        if (dec && ok) begin
          if (pipe_choice[p] == -1 && !blocking) pipe_choice[p] = sure_age[limit_view] ? q : -2;
          flag_pipe[p][q] = 1;
        end
      end
      if (H[x].may[q]) flag_lenient[q] = 1;
      if (H[x].must[q]) flag_strict[q] = 1;
      if (head_pulses[q] >= 6 && H[hx(c - 1)].hv[q] && head_since[q] <= c - 1 && !H[x].start_or_drop[q]) blocking = 1;
      // The gate's sample of this head is void in cycle c when it was taken while the queue's
      // frame was in progress or in the cycle of a decision, drop or strobe on the queue. A void
      // sample holds back the later classes.
      if (H[hx(c - 1)].prog_q == q || H[hx(c - 1)].start_or_drop[q] || H[x].start_or_drop[q]) blocking = 1;
      if (H[x].hv[q] && !H[x].port_ok) doomed[q] = 1;

      // DROPS THAT MUST HAPPEN
      // Within 3 cycles of the head passing its age limit, becoming unfit, or the port going
      // down, or of the head beginning in that state.
      dropped_now = queue_drop[q] || queue_start[q];
      age_now     = longint'(32'(H[x].now_value - H[x].ht[q]));
      if (H[x].hv[q] && !dropped_now && !head_reported[q]) begin
        if (al != 0 && age_now > al - (planted("age_wait") ? 10 : 0)) begin
          longint from;
          longint limit_seen;
          limit_seen = al - (planted("age_wait") ? 10 : 0);
          from = max2(max2(head_since[q], c - (age_now - limit_seen - 1)), age_limit_from[q]);
          if (c - from >= 4) begin
            check(0, "age_wait", $sformatf("class %0d head over its age limit since cycle %0d", q + 1, from));
            head_reported[q] = 1;
          end
        end
        if (unfit_cert || planted("unfit_wait") && hl != 0 && since > hl - 10 && !flag_lenient[q]) begin
          if (unfit_from[q] < 0) unfit_from[q] = c;
          if (c - unfit_from[q] >= 4) begin
            check(0, "unfit_wait", $sformatf("class %0d head unfit since cycle %0d and not dropped", q + 1, unfit_from[q]));
            head_reported[q] = 1;
          end
        end
        if (!H[x].port_ok && c - max2(head_since[q], down_from) >= (planted("down_wait") ? 0 : 4)) begin
          check(0, "down_wait", $sformatf("class %0d head kept for 4 cycles while the port was down", q + 1));
          head_reported[q] = 1;
        end
      end
    end
    if (H[x].t0 == c) for (int q = 0; q < 3; q++) head_pulses[q]++;
    waiting = (H[x].dec_lenient && (H[x].hv[0] || H[x].hv[1] || H[x].hv[2]) && queue_start == 0) ? waiting + 1 : 0;
    H[x].choice = -1;
    for (int p = PIPELINES - 1; p >= 0; p--) if (alive[p]) begin
      H[x].choice = pipe_choice[p];
      break;
    end
  endtask

  // MAIN LOOP
  // Samples every input and output for the cycle that ends at this edge, checks it, and drives
  // the next cycle.
  int     reset_left     = 0;
  int     reset_request  = 0;
  longint reset_release_cycle = 0;
  bit     reset_released = 1;
  int     tx_down_left   = 0;         // cycles of tx_up (and port_up) low still to drive
  int     port_down_left = 0;         // cycles of port_up low still to drive
  int     reserve_request = -1;
  longint trace_from = -1;
  longint trace_to   = -1;

  always @(posedge clk) begin
    longint c;
    c = cyc;
    if (!rst_n) begin
      audio_valid      <= 1'b0;
      tick             <= 1'b0;
      tick_jump        <= 1'b0;
      wr_valid         <= '0;
      wr_commit        <= '0;
      gate_wire_cycles <= '0;
      reset_history(c);
      check((!audio_ready && queue_start == 0 && queue_drop == 0 && queue_ready == 0 && !out_frame_start
             && drop_valid == 0) ^ planted("reset"), "reset",
            $sformatf("the gate takes or starts a transfer in reset: audio_ready %b start %b drop %b ready %b frame_start %b",
                      audio_ready, queue_start, queue_drop, queue_ready, out_frame_start));
    end else begin
      sample(c);
      observe(c);
      model_cycle(c);
      case_cycle(c);
      run_audio(c, audio_valid && audio_ready);
      drive_bridge(c);
      drive_lookahead(c);
      drive_ticks(c);
      run_writers(c);
      drive_port(c);
      snapshot[int'(c % 256)] = counts;
    end

    // Reset, and its release with a waiting register access in the first cycle after it
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left     = reset_request;
      reset_request  = 0;
      reset_released = 0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        reset_release_cycle = c + 1;
      end
    end
    if (reset_left == 0 && (rst_n || !reset_released)) run_register_bus(c);
    reset_released = (reset_left == 0);
  end

  task automatic drive_ticks(input longint c);
    bit pulse_next;
    pulse_next = ticks_on && (c + 1 == pulse_at(tick_number + 1));
    tick      <= pulse_next;
    tick_jump <= pulse_next && jump_by != 0;
  endtask

  task automatic drive_port(input longint c);
    if (tx_down_left > 0) begin
      tx_up   <= 1'b0;
      port_up <= 1'b0;
      tx_down_left--;
    end else if (port_down_left > 0) begin
      tx_up   <= 1'b1;
      port_up <= 1'b0;
      port_down_left--;
    end else begin
      tx_up   <= 1'b1;
      port_up <= 1'b1;
    end
    if (reserve_request >= 0) begin
      egress_reserve <= 16'(reserve_request);
      reserve_request = -1;
    end
  endtask

  // REGISTER BUS
  // Accesses are run by the main loop, one at a time. Every access is answered in the cycle
  // after its request, and a new limit is used from the second cycle after its write.
  typedef struct packed { bit write; logic [15:0] address; logic [31:0] data; } request_t;
  request_t    reg_requests[$];
  bit          reg_busy     = 0;
  longint      reg_request_cycle;
  bit          reg_done     = 0;
  logic [31:0] reg_result;
  longint      reg_result_cycle;

  task automatic run_register_bus(input longint c);
    if (reg_busy) begin
      if (c == reg_request_cycle) check(!reg_ready ^ planted("reg_timing"), "reg_timing", $sformatf("register %h answered in its request cycle", reg_addr));
      if (c == reg_request_cycle + 1)
        check(reg_ready, "reg_timing", $sformatf("register %h not answered in the cycle after its request", reg_addr));
      if (reg_ready && c > reg_request_cycle || c > reg_request_cycle + 40) begin
        reg_busy   = 0;
        reg_done   = 1;
        reg_result = reg_rdata;
        reg_result_cycle = reg_request_cycle;
        reg_valid <= 1'b0;
      end
    end
    if (!reg_busy && !reg_done && reg_requests.size() != 0) begin
      request_t request;
      int       offset;
      request = reg_requests.pop_front();
      reg_valid <= 1'b1;
      reg_write <= request.write;
      reg_addr  <= request.address;
      reg_wdata <= request.data;
      reg_busy  = 1;
      reg_request_cycle = c + 1;
      offset = int'(request.address[5:0]);
      if (request.write && offset <= 2) begin
        age_next[offset]    = longint'(request.data[23:0]);
        age_next_at[offset] = c + 3;
      end
      if (request.write && offset >= 4 && offset <= 6) begin
        head_next[offset - 4]    = longint'(request.data[23:0]);
        head_next_at[offset - 4] = c + 3;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output longint request_cycle);
    reg_requests.push_back('{write: write, address: address, data: data});
    while (!reg_done) @(posedge clk);
    reg_done      = 0;
    result        = reg_result;
    request_cycle = reg_result_cycle;
  endtask

  task automatic reg_read(input int offset, output logic [31:0] result, output longint request_cycle);
    reg_access(0, 16'h0700 + 16'(offset), 32'd0, result, request_cycle);
  endtask

  task automatic reg_write_word(input int offset, input logic [31:0] data);
    logic [31:0] unused;
    longint      request_cycle;
    reg_access(1, 16'h0700 + 16'(offset), data, unused, request_cycle);
  endtask

  // Counters against the model as it stood in the request cycle.
  task automatic check_counters(input string when);
    longint q;
    for (int cls = 0; cls < 3; cls++) begin
      counts_t     expected;
      logic [31:0] value;
      reg_read(8 + 4 * cls, value, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(value == 32'(expected.sent[cls] + (planted("counter") ? 1 : 0)), "counter",
            $sformatf("%s: SENT of class %0d reads %0d, expected %0d", when, cls + 1, value, expected.sent[cls]));
      reg_read(9 + 4 * cls, value, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(int'(value) >= expected.aged_min[cls] && int'(value) <= expected.aged_max[cls], "counter",
            $sformatf("%s: AGED of class %0d reads %0d, expected %0d to %0d", when, cls + 1, value,
                      expected.aged_min[cls], expected.aged_max[cls]));
      reg_read(10 + 4 * cls, value, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(int'(value) >= expected.disc_min[cls] && int'(value) <= expected.disc_max[cls], "counter",
            $sformatf("%s: DISCARDED of class %0d reads %0d, expected %0d to %0d", when, cls + 1, value,
                      expected.disc_min[cls], expected.disc_max[cls]));
      reg_read(11 + 4 * cls, value, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(int'(value) >= expected.unfit_min[cls] && int'(value) <= expected.unfit_max[cls], "counter",
            $sformatf("%s: UNFIT of class %0d reads %0d, expected %0d to %0d", when, cls + 1, value,
                      expected.unfit_min[cls], expected.unfit_max[cls]));
    end
  endtask

  // Reset values and register behaviour, with the first access in the first cycle after reset.
  task automatic check_registers_after_reset;
    logic [31:0] value;
    longint      q;
    reg_collect(value, q);
    check(q == reset_release_cycle + (planted("reset_access") ? 1 : 0), "reset_access",
          "the first access after the reset was not in its first cycle");
    check(value == 32'd50000 + (planted("reg") ? 1 : 0), "reg", $sformatf("GATE_AGE_PTP reads %0d after reset", value));
    reg_read(1, value, q);
    check(value == 32'd100000, "reg", $sformatf("GATE_AGE_HOST reads %0d after reset", value));
    reg_read(2, value, q);
    check(value == 32'd100000, "reg", $sformatf("GATE_AGE_TRANSIT reads %0d after reset", value));
    for (int offset = 4; offset <= 6; offset++) begin
      reg_read(offset, value, q);
      check(value == 32'd25000, "reg", $sformatf("head limit %0d reads %0d after reset", offset - 4, value));
    end
    for (int offset = 8; offset <= 19; offset++) begin
      reg_read(offset, value, q);
      check(value == 0, "reg", $sformatf("counter %h reads %0d after reset", offset, value));
    end
    reg_read(3, value, q);
    check(value[0] == (port_up && tx_up) && value[1] && !value[3], "status",
          $sformatf("GATE_STATUS %h after reset, expected port_up and the hold", value));
    reg_read(26, value, q);
    check(value == 0, "reg", "offset 0x1A reads non-zero");
    reg_read(63, value, q);
    check(value == 0, "reg", "offset 0x3F reads non-zero");
  endtask

  task automatic reg_collect(output logic [31:0] result, output longint request_cycle);
    while (!reg_done) @(posedge clk);
    reg_done      = 0;
    result        = reg_result;
    request_cycle = reg_result_cycle;
  endtask

  task automatic write_limits(input int cls, input longint age, input longint head);
    reg_write_word(cls, 32'(age));
    reg_write_word(4 + cls, 32'(head));
  endtask

  // CASE HOOKS
  localparam int CK_PLAIN = 0;
  localparam int CK_LOSS  = 1;
  localparam int CK_PTP14 = 2;
  localparam int CK_PROBE = 3;
  localparam int CK_HEAD  = 4;
  localparam int CK_ROW14 = 5;
  int case_kind = CK_PLAIN;

  longint batch_first[longint];          // first audio word of a batch, by key_of(epoch, due)
  longint batch_last[longint];           // last audio word of a batch

  // PTP waits: from the cycle a frame reached its head, or from the cycle after the host
  // decision it followed, to its line start.
  longint ptp_arrival[int];
  longint ptp_wait_max = 0;
  int     ptp_sent = 0;

  // Row 14
  int     row14_unfit    = 0;            // full-size and one-byte-over host frames dropped as unfit
  int     row14_after    = 0;            // host frames sent after them
  int     row14_started  = 0;            // frames that must never start, started
  int     row14_fit      = 1120;         // longest host frame a window holds at the hand-over of the case

  // Head limit trials
  typedef struct packed {
    int     cls;
    int     offset;           // head limit expires this many cycles before the window, -1 after it
    int     id;
    longint head;             // cycle it became the head
    longint window;           // first decision cycle of the window
    longint start;            // decision, -1 none
    longint drop;             // drop cycle, -1 none
    bit     unfit;
  } trial_t;
  trial_t trials[$];
  trial_t head_drops[$];                 // full-size heads dropped behind a short frame
  int     off_drops = 0;                 // drops under limits of 0
  int     off_kinds[3] = '{0, 0, 0};     // 1 unfit, 2 aged, 3 discarded

  // Port loss placements
  typedef struct packed {
    int     k;                // cycles after the decision
    bit     tx;               // tx_up falls, or port_up alone
    longint decision;
    int     id;
    longint given_up;         // -1 not given up
    bit     sent;
  } placement_t;
  placement_t placements[$];
  bit     loss_armed = 0;
  int     loss_k     = 1;
  bit     loss_tx    = 0;
  int     loss_length = 5;
  longint loss_at    = -1;

  // Window probes
  typedef struct packed {
    int     kind;             // batch after which the window is meant: 0 3 + 3, 1 3 + 2, 2 2 + 2
    int     bytes;
    int     outcome;          // 1 starts in the window, 0 never starts, 2 starts only in a later window
    int     id;
    longint due;              // the batch's due tick
    longint decision;
    longint drop;
    bit     unfit;
  } probe_t;
  probe_t probes[$];
  int     probe_state = 0;       // 0 idle, 1 written and waiting for its batch, 2 committed

  task automatic on_start(input longint c, input int q, input qframe_t frame);
    if (case_kind == CK_ROW14 && q == 1) begin
      if (frame.bytes == 1518 || frame.bytes == row14_fit + 1) row14_started++;
      else if (row14_unfit > 0) row14_after++;
    end
    if (case_kind == CK_PTP14 && q == 1 && commit_waiting[0] && count_of(1, 0) == 0) begin
      commit_now[0] = 1;
      ptp_arrival[write_frame[0].id] = c;
    end
    foreach (trials[i]) if (trials[i].id == frame.id) trials[i].start = c - 1;
    foreach (probes[i]) if (probes[i].id == frame.id) probes[i].decision = c - 1;
    foreach (placements[i]) if (placements[i].id == frame.id && placements[i].decision != c - 1) placements[i].id = -1;
  endtask

  task automatic on_first_word(input longint c, input int q, input qframe_t frame, input longint begin_units);
    if (q == 0 && (case_kind == CK_ROW14 || case_kind == CK_PTP14)) begin
      longint from;
      from = ptp_arrival.exists(frame.id) ? ptp_arrival[frame.id] : frame.head_from;
      if (!(case_kind == CK_PTP14 && !ptp_arrival.exists(frame.id))) begin
        if (begin_units - 5 * from > ptp_wait_max) ptp_wait_max = begin_units - 5 * from;
        ptp_sent++;
      end
    end
    foreach (placements[i]) if (placements[i].id == frame.id) placements[i].sent = 1;
  endtask

  task automatic on_drop(input longint c, input int q, input qframe_t frame, input bit d_kind, input bit a_kind, input bit u_kind);
    if (case_kind == CK_ROW14 && q == 1 && (frame.bytes == 1518 || frame.bytes == row14_fit + 1)) begin
      check(u_kind && !a_kind && !d_kind && c - frame.head_from >= 25001 && c - frame.head_from <= 25004 + (planted("unfit_time") ? -4 : 0),
            "unfit_time", $sformatf("a %0d-byte host frame dropped %0d cycles after it became the head", frame.bytes, c - frame.head_from));
      row14_unfit++;
    end
    foreach (trials[i]) if (trials[i].id == frame.id) begin
      trials[i].drop  = c;
      trials[i].unfit = u_kind && !a_kind && !d_kind;
    end
    foreach (probes[i]) if (probes[i].id == frame.id) begin
      probes[i].drop  = c;
      probes[i].unfit = u_kind && !a_kind && !d_kind;
    end
    if (case_kind == CK_HEAD && frame.bytes == 1518) begin
      trial_t record;
      record.cls    = q;
      record.offset = 0;
      record.id     = frame.id;
      record.head   = frame.head_from;
      record.window = 0;
      record.start  = -1;
      record.drop   = c;
      record.unfit  = u_kind && !a_kind && !d_kind;
      head_drops.push_back(record);
    end
    if (case_kind == CK_HEAD && frame.bytes == 300) begin
      off_drops++;
      off_kinds[q] = (u_kind && !a_kind && !d_kind) ? 1 : (a_kind && !u_kind && !d_kind) ? 2 : 3;
    end
  endtask

  task automatic on_given_up(input longint c, input int q);
    foreach (placements[i]) if (placements[i].id == sq_frame.id) placements[i].given_up = c;
  endtask

  task automatic on_frame_end(input longint c);
  endtask

  task automatic case_cycle(input longint c);
    case (case_kind)
      // A loss placed k cycles after the decision the model predicts for this cycle.
      CK_LOSS: begin
        if (loss_armed && H[hx(c)].choice >= 0 && tx_down_left == 0 && port_down_left == 0) begin
          int i;
          i = first_of(1, H[hx(c)].choice);
          placements.push_back('{k: loss_k, tx: loss_tx, decision: c, id: (i >= 0) ? committed[i].id : -1,
                                 given_up: -1, sent: 0});
          loss_at    = c + loss_k;
          loss_armed = 0;
        end
        if (loss_at == c + 1) begin
          if (loss_tx) tx_down_left = loss_length;
          else port_down_left = loss_length;
          loss_at = -1;
        end
      end
      // A held PTP frame waits for the next host decision.
      CK_PTP14: begin
        if (!commit_waiting[0] && !writing[0] && queued(0) == 0 && first_of(0, 0) < 0) begin
          hold_commit[0] = 1;
          queue_frame(0, 126, 16'(c));
        end
      end
      // A probe is committed with the first audio word of its batch.
      CK_PROBE: begin
        if (probe_state == 1 && commit_waiting[1] && batch_first.exists(key_of(epoch, probes[$].due))) begin
          commit_now[1] = 1;
          probe_state = 2;
        end
      end
      default: ;
    endcase
    if (audio_valid && audio_ready && bridge_audio.epoch >= 0) begin
      longint key;
      key = key_of(bridge_audio.epoch, bridge_audio.due);
      if (audio_word.sop && !batch_first.exists(key)) batch_first[key] = c;
      if (audio_word.eop) batch_last[key] = c;
    end
  endtask

  // FLOWS
  task automatic set_flows_stated(input longint first_count);
    flows.delete();
    for (int i = 0; i < 16; i++) flows.push_back('{p: 6, c: 8, offset: (3 * i) / 8, first_due: 0});
    for (int k = 0; k < 112; k++) flows.push_back('{p: 48, c: 4, offset: (3 * k) / 7, first_due: 0});
    foreach (flows[f]) flows[f].first_due = first_boundary(flows[f], first_count + 1);
  endtask

  task automatic set_flows_row14(input longint first_count);
    flows.delete();
    for (int i = 0; i < 24; i++) flows.push_back('{p: 6, c: 8, offset: i / 4, first_due: 0});
    for (int k = 0; k < 96; k++) flows.push_back('{p: 48, c: 4, offset: k / 2, first_due: 0});
    foreach (flows[f]) flows[f].first_due = first_boundary(flows[f], first_count + 1);
  endtask

  // Random flows on at most 70% of the line, from the next tick on.
  task automatic set_flows_random;
    int  packet_times[13] = '{6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48};
    real load;
    flows.delete();
    load = 0.0;
    while (1) begin
      flow_t flow;
      real   share;
      flow.p      = packet_times[$urandom_range(0, 12)];
      flow.c      = $urandom_range(1, 8);
      flow.offset = $urandom_range(0, flow.p - 1);
      flow.first_due = first_boundary(flow, media_count + 8);
      share       = (78.0 + 3.0 * flow.p * flow.c) * 48000.0 / flow.p / 125.0e6;
      if (load + share > 0.7) break;
      load += share;
      flows.push_back(flow);
    end
  endtask

  // Tick 0 of count first_count about 1,200 cycles from now, tick -1 before it. The phase and
  // the trim in ppm are those of the NCO.
  task automatic start_ticks(input longint first_count, input int phase, input int trim_ppm);
    longint trim_ppb;
    trim_ppb      = longint'(trim_ppm) * 1000;
    nco_increment = NCO_NOMINAL + ((trim_ppb * NCO_TRIM_K) >>> 32);
    nco_start     = longint'(phase) * nco_increment / 3;
    tick_origin   = cyc + 1200;
    tick_number   = -2;
    media_count   = first_count - 2;
    fig_count     = media_count;
    fig_epoch     = epoch;
    ticks_on      = 1;
  endtask

  task automatic reset_bench(input int cycles);
    reset_request = cycles + 1;
    while (reset_request != 0) @(posedge clk);
    ticks_on = 0;
    jump_by = 0;
    audio_pending.delete();
    to_write.delete();
    committed.delete();
    seen_events.delete();
    remaining.delete();
    batch_made.delete();
    audio_active = 0;
    for (int q = 0; q < 3; q++) begin
      writing[q] = 0;
      held[q] = 0;
      words_held[q] = 0;
      hold_commit[q] = 0;
      commit_now[q] = 0;
      commit_waiting[q] = 0;
    end
    bridge_free.delete();
    epoch++;
    fig_epoch = epoch;
    reset_model();
    reg_busy = 0;
    reg_done = 0;
    reg_requests.delete();
    reg_requests.push_back('{write: 1'b0, address: 16'h0700, data: 32'd0});
    while (reset_left != 0) @(posedge clk);
    check_registers_after_reset();
  endtask

  // Non-audio traffic: short frames more often, every class up to full size.
  function automatic int random_length(input int cls);
    case ($urandom_range(0, 3))
      0:       return $urandom_range(60, 64);
      1:       return $urandom_range(60, 200);
      2:       return $urandom_range(60, 1518);
      default: return (cls == 2) ? 1518 : $urandom_range(60, 400);
    endcase
  endfunction

  int feed_rate[3] = '{8, 8, 8};        // a frame is added one cycle in this many

  task automatic keep_fed(input int cycles, input int depth[3]);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      for (int q = 0; q < 3; q++)
        if (queued(q) < depth[q] && $urandom_range(1, feed_rate[q]) == 1) queue_frame(q, random_length(q), 16'($urandom));
    end
  endtask

  // Frames of one length at line rate in one queue.
  task automatic keep_line_rate(input int cls, input int bytes);
    if (queued(cls) < 3) queue_frame(cls, bytes, 16'(next_frame_id));
  endtask

  task automatic wait_ticks(input longint until_tick);
    while (tick_number < until_tick) @(posedge clk);
  endtask

  task automatic wait_cycle(input longint until_cycle);
    while (cyc < until_cycle) @(posedge clk);
  endtask

  task automatic status_read(output logic [31:0] value);
    longint q;
    reg_read(3, value, q);
  endtask

  // CASES
  task automatic summary_of_starts(input int cls, input longint from_tick, input longint to_tick, output int count);
    count = 0;
    foreach (starts[i]) if (starts[i].cls == cls && starts[i].tick >= from_tick && starts[i].tick < to_tick) count++;
  endtask

  // The stated load with frames of one length at line rate: the windows, rate and margins of the
  // specification's Windows tables over ticks 56 to 163.
  task automatic case_full(input int bytes, input int handover);
    int     count;
    int     begins[int];
    string  seen;
    reset_bench(5);
    set_flows_stated(48000);
    audio_offset = handover;
    start_ticks(48000, 0, 0);
    margin_check = 1;
    span_from    = 56;
    span_to      = 164;
    while (tick_number < 168) begin
      @(posedge clk);
      keep_line_rate(2, bytes);
    end
    summary_of_starts(2, 56, 164, count);
    foreach (starts[i]) begin
      if (starts[i].cls == 2 && starts[i].tick >= 56 && starts[i].tick < 164 && starts[i].begin_units >= 0) begin
        int offset;
        offset = int'(starts[i].begin_units - 5 * pulse_at(starts[i].tick));
        if (!begins.exists(offset)) begins[offset] = 0;
        begins[offset]++;
        check(modulo(48000 + starts[i].tick, 3) == 1, "window",
              $sformatf("a full-size frame started after a batch of kind %0d", modulo(48000 + starts[i].tick, 3)));
      end
    end
    seen = "";
    foreach (begins[offset]) seen = {seen, $sformatf(" %0d.%0d x%0d", offset / 5, 2 * (offset % 5), begins[offset])};
    $display("%s: %0d frames of %0d bytes in ticks 56 to 163, %0d.%03d a tick, on the line from (cycles after the tick)%s, smallest margin %0d.%0d cycles, %0d audio frames judged, %0d queued behind others, out_line_delay up to %0d",
             test_case, count, bytes, count / 108, (count * 1000 / 108) % 1000, seen, min_margin_span / 5, 2 * (min_margin_span % 5),
             judged, queued_delays, max_delay);
    check(queued_delays > 100 && max_delay > 0 && !planted("queued"), "line_delay",
          $sformatf("only %0d first words found the line estimate ahead of them", queued_delays));
    if (bytes == 1518 && handover == 10) begin
      // Full-size windows at the stated load: 849.8, 883.2 and 916.6 cycles after the tick, nine
      // times each, smallest margin 55.0 cycles.
      check(count == 27 && !planted("rate"), "rate", $sformatf("%0d full-size frames in 108 ticks, the specification gives 0.250 a tick", count));
      check(begins.num() == 3 && begins.exists(4249) && begins.exists(4416) && begins.exists(4583 + (planted("window") ? 1 : 0))
            && begins[4249] == 9 && begins[4416] == 9, "window", $sformatf("full-size frames on the line from%s", seen));
      check(min_margin_span == 275, "window", $sformatf("smallest margin %0d units, the specification gives 55.0 cycles", min_margin_span));
    end else begin
      // Rate table: 0.250 to 0.269 a tick, smallest margin 37.2 to 59.8 (1514, latest), 55.0
      // (1518, latest), 38.4 to 61.0 (1514, earliest), 44.6 to 54.6 (1518, earliest).
      longint low;
      longint high;
      check(count >= 27 && count <= 29 && !planted("rate"), "rate", $sformatf("%0d frames in 108 ticks, outside 0.250 to 0.269 a tick", count));
      if (bytes == 1514) begin
        low  = (handover == 10) ? 186 : 192;
        high = (handover == 10) ? 299 : 305;
      end else begin
        low  = 223;
        high = 273;
      end
      check(min_margin_span >= low && min_margin_span <= high, "window",
            $sformatf("smallest margin %0d units, outside the rate table's %0d to %0d", min_margin_span, low, high));
    end
    check_counters(test_case);
  endtask

  // Window probes: the longest frame a window holds starts in it, one byte more never does.
  task automatic case_windows(input int phase);
    typedef struct packed { int handover; int kind; int bytes; int outcome; } plan_t;
    plan_t  plan[$];
    int     longest_32;
    int     early_32;
    longint due;
    longint resolve_by;
    longest_32 = (phase == 0) ? 1734 : 1736;
    early_32   = (phase == 0) ? 1816 : 1819;
    plan = '{'{10, 0, 60, 2}, '{10, 1, longest_32, 1}, '{10, 1, longest_32 + 1, 0}, '{10, 2, 1131, 1}, '{10, 2, 1132, 0},
             '{-23, 0, 993, 1}, '{-23, 0, 994, 0}, '{-23, 1, early_32, 1}, '{-23, 1, early_32 + 1, 0},
             '{-23, 2, 1214, 1}, '{-23, 2, 1215, 0}};
    reset_bench(5);
    case_kind = CK_PROBE;
    set_flows_stated(48000);
    audio_offset = 10;
    start_ticks(48000, phase, 0);
    margin_check = 1;
    wait_ticks(56);
    foreach (plan[p]) begin
      probe_t probe;
      if (plan[p].handover != audio_offset) begin
        audio_offset = plan[p].handover;
        wait_ticks(tick_number + 12);
      end
      reg_write_word(5, (plan[p].outcome == 2) ? 32'd3000 : 32'd1500);
      due = media_count + 3;
      while (modulo(due, 3) != plan[p].kind) due++;
      probe.kind     = plan[p].kind;
      probe.bytes    = plan[p].bytes;
      probe.outcome  = plan[p].outcome;
      probe.id       = next_frame_id;
      probe.due      = due;
      probe.decision = -1;
      probe.drop     = -1;
      probe.unfit    = 0;
      probes.push_back(probe);
      hold_commit[1] = 1;
      queue_frame(1, plan[p].bytes, 16'(p));
      probe_state = 1;
      resolve_by = due + 8;
      while (probes[$].decision < 0 && probes[$].drop < 0 && media_count < resolve_by) @(posedge clk);
      while (probes[$].decision < 0 && probes[$].drop < 0 && media_count < resolve_by) @(posedge clk);
      hold_commit[1] = 0;
      probe_state = 0;
      wait_ticks(tick_number + 12);
    end
    foreach (probes[i]) begin
      longint opens;
      longint closes;
      bit     ok;
      opens  = batch_last.exists(key_of(epoch, probes[i].due)) ? batch_last[key_of(epoch, probes[i].due)] : INF;
      closes = batch_first.exists(key_of(epoch, probes[i].due + 1)) ? batch_first[key_of(epoch, probes[i].due + 1)] : INF;
      case (probes[i].outcome)
        1:       ok = probes[i].decision > opens && probes[i].decision < closes;
        0:       ok = probes[i].decision < 0 && probes[i].drop >= 0 && probes[i].unfit;
        default: ok = probes[i].decision > closes && probes[i].decision < INF;
      endcase
      if (planted("probe") && i == 1) ok = !ok;
      check(ok, "probe", $sformatf("a %0d-byte frame after a batch of kind %0d (due %0d, hand-over %0d): decision %0d, window %0d to %0d, dropped %0d%s",
                                   probes[i].bytes, probes[i].kind, probes[i].due, plan[i].handover, probes[i].decision, opens, closes,
                                   probes[i].drop, probes[i].unfit ? " as unfit" : ""));
      $display("%s: probe of %0d bytes after kind %0d at hand-over %0d: %s", test_case, probes[i].bytes, probes[i].kind,
               plan[i].handover, (probes[i].decision >= 0) ? $sformatf("decided %0d cycles after the batch's last word", probes[i].decision - opens)
                                                         : $sformatf("dropped%s", probes[i].unfit ? " as unfit" : ""));
    end
    check_counters(test_case);
  endtask

  // Row 14: full-size and one-byte-over host frames never start and leave as unfit, the frames
  // behind them go, PTP frames go within about 2,270 cycles of reaching their head. The longest
  // frame a window holds is 1120 bytes at the latest hand-over and 1202 at the earliest.
  task automatic case_row14(input int handover);
    logic [31:0] value;
    longint      q;
    int          sent_1120;
    int          sent_small;
    reset_bench(5);
    case_kind = CK_ROW14;
    set_flows_row14(48000);
    audio_offset = handover;
    row14_fit    = (handover == 10) ? 1120 : 1202;
    start_ticks(48000, 0, 0);
    margin_check = 1;
    wait_ticks(52);
    queue_frame(1, 1518, 16'h0155);
    queue_frame(1, row14_fit, 16'h0156);
    queue_frame(1, row14_fit + 1, 16'h0157);
    queue_frame(1, 64, 16'h0158);
    queue_frame(1, 200, 16'h0159);
    for (int cycle = 0; cycle < 56000 && !(row14_unfit == 2 && queued(1) == 0); cycle++) begin
      @(posedge clk);
      if (cycle % 1300 == 700 && queued(0) < 2) queue_frame(0, ($urandom_range(0, 3) == 0) ? 90 : 126, 16'(cycle));
    end
    repeat (3000) @(posedge clk);
    sent_1120  = 0;
    sent_small = 0;
    foreach (starts[i]) if (starts[i].cls == 1) begin
      if (starts[i].bytes == row14_fit) sent_1120++;
      if (starts[i].bytes == 64 || starts[i].bytes == 200) sent_small++;
    end
    $display("%s: host frames dropped as unfit %0d, %0d bytes sent %0d, frames behind sent %0d, frames that must not start started %0d, PTP sent %0d, longest PTP wait %0d.%0d cycles, smallest margin %0d.%0d cycles",
             test_case, row14_unfit, row14_fit, sent_1120, sent_small, row14_started, ptp_sent, ptp_wait_max / 5, 2 * (ptp_wait_max % 5),
             min_margin / 5, 2 * (min_margin % 5));
    check(row14_started == (planted("row14") ? 1 : 0), "row14", $sformatf("a 1518 or %0d-byte host frame started at the row 14 load", row14_fit + 1));
    check(row14_unfit == 2 && sent_1120 == 1 && sent_small == 2, "row14",
          $sformatf("%0d unfit drops, %0d %0d-byte frames and %0d frames behind sent", row14_unfit, sent_1120, row14_fit, sent_small));
    check(ptp_sent >= 30 && ptp_wait_max <= 5 * 2270 - (planted("ptp_wait") ? 5000 : 0), "ptp_wait",
          $sformatf("%0d PTP frames, longest wait %0d units", ptp_sent, ptp_wait_max));
    reg_read(15, value, q);
    check(value == 2, "row14", $sformatf("HOST_UNFIT reads %0d", value));
    check_counters("row14");
  endtask

  // Row 14 with 1120-byte host frames at line rate and a PTP frame that reaches its head just
  // after each host decision: PTP table, 2268.8 cycles at the latest hand-over.
  task automatic case_row14_ptp;
    reset_bench(5);
    case_kind = CK_PTP14;
    set_flows_row14(48000);
    audio_offset = 10;
    start_ticks(48000, 0, 0);
    margin_check = 1;
    span_from = 56;
    span_to   = 164;
    while (tick_number < 168) begin
      @(posedge clk);
      keep_line_rate(1, 1120);
    end
    $display("row14_ptp: %0d PTP frames after host decisions, longest wait %0d.%0d cycles, smallest margin %0d.%0d cycles",
             ptp_sent, ptp_wait_max / 5, 2 * (ptp_wait_max % 5), min_margin_span / 5, 2 * (min_margin_span % 5));
    check(ptp_sent >= 20 && ptp_wait_max <= 11344 - (planted("ptp_wait") ? 100 : 0), "ptp_wait",
          $sformatf("%0d PTP frames, longest wait %0d units, the specification gives 2268.8 cycles", ptp_sent, ptp_wait_max));
    check_counters(test_case);
  endtask

  // Head limits.
  task automatic set_figures_at_pulse(input int w0, input int w1, input int w2, input int w3);
    longint at;
    at = tick_number;
    while (tick_number == at) @(posedge clk);
    forced = '{w0, w1, w2, w3};
  endtask

  task automatic case_head;
    logic [31:0] value;
    longint      q;
    reset_bench(5);
    case_kind = CK_HEAD;
    flows.delete();
    lookahead_mode = 2;
    forced = '{0, 65535, 0, 0};
    start_ticks(5000, 0, 0);
    wait_ticks(2);

    // EXPIRY AROUND THE FIRST DECISION CYCLE OF A WINDOW
    // The window opens 12 cycles after a pulse, when the figures fall to zero. The head limit
    // expires off cycles before that, or one cycle after it for off = -1.
    for (int cls = 0; cls < 3; cls++) begin
      for (int off = -1; off <= 3; off++) begin
        trial_t trial;
        longint window;
        set_figures_at_pulse(0, 65535, 0, 0);
        repeat (100) @(posedge clk);
        trial.id = next_frame_id;
        queue_frame(cls, 200, 16'(16 * cls + off + 1));
        while (first_of(1, cls) < 0 || !queue_head_valid[cls]) @(posedge clk);
        repeat (2) @(posedge clk);
        window = pulse_at(tick_number + 1) + SETTLE;
        if (window - head_since[cls] < 200) window = pulse_at(tick_number + 2) + SETTLE;
        trial.cls    = cls;
        trial.offset = off;
        trial.head   = head_since[cls];
        trial.window = window;
        trial.start  = -1;
        trial.drop   = -1;
        trial.unfit  = 0;
        trials.push_back(trial);
        reg_write_word(4 + cls, 32'(window - trial.head - 1 - off));
        while (pulse_at(tick_number + 1) < window - SETTLE) @(posedge clk);
        set_figures_at_pulse(0, 0, 0, 0);
        while (trials[$].start < 0 && trials[$].drop < 0 && cyc < window + 200) @(posedge clk);
        set_figures_at_pulse(0, 65535, 0, 0);
        reg_write_word(4 + cls, 32'd25000);
      end
    end
    foreach (trials[i]) begin
      bit ok;
      if (trials[i].offset < 0) ok = trials[i].start >= trials[i].window && trials[i].drop < 0;
      else ok = trials[i].start < 0 && trials[i].unfit && trials[i].drop >= trials[i].window - trials[i].offset
                && trials[i].drop <= trials[i].window - trials[i].offset + 3 - (planted("head_limit") ? 4 : 0);
      $display("head: class %0d, head limit expiring %0d cycles before the first decision cycle of the window: %s", trials[i].cls + 1,
               trials[i].offset, (trials[i].start >= 0) ? $sformatf("decided %0d cycles after the window opened", trials[i].start - trials[i].window)
                                                          : $sformatf("dropped%s %0d cycles after it became unfit",
                                                                      trials[i].unfit ? " as unfit" : "", trials[i].drop - (trials[i].window - trials[i].offset)));
      check(ok, "head_limit", $sformatf("class %0d head, limit expiring %0d cycles before the window at %0d: decision %0d, dropped %0d%s",
                                        trials[i].cls + 1, trials[i].offset, trials[i].window, trials[i].start, trials[i].drop,
                                        trials[i].unfit ? " as unfit" : ""));
    end
    trials.delete();

    // BACK-TO-BACK HEADS
    // A short frame fits, the full-size ones behind it never do: each becomes the head in the
    // cycle after the frame before it started or was dropped, and leaves 2,001 to 2,004 cycles
    // later. w[1] of 1966 puts the limit 300 cycles after each pulse.
    for (int cls = 1; cls < 3; cls++) begin
      int id_e;
      bit e_started;
      set_figures_at_pulse(0, 65535, 0, 0);
      reg_write_word(4 + cls, 32'd2000);
      set_figures_at_pulse(0, 1966, 0, 0);
      queue_frame(cls, 100, 16'h0A);
      queue_frame(cls, 1518, 16'h0B);
      queue_frame(cls, 1518, 16'h0C);
      id_e = next_frame_id;
      queue_frame(cls, 100, 16'h0E);
      e_started = 0;
      for (int cycle = 0; cycle < 9000 && !e_started; cycle++) begin
        @(posedge clk);
        foreach (starts[i]) if (starts[i].id == id_e) e_started = 1;
      end
      foreach (starts[i]) if (starts[i].cls == cls && starts[i].bytes == 1518) check(0, "head_limit", "a full-size frame behind a short one started");
      check(e_started, "head_limit", $sformatf("class %0d: the short frame behind two unfit ones did not start", cls + 1));
      set_figures_at_pulse(0, 65535, 0, 0);
      reg_write_word(4 + cls, 32'd25000);
    end
    for (int i = 1; i < head_drops.size(); i++)
      if (head_drops[i].cls == head_drops[i - 1].cls)
        check(head_drops[i].head == head_drops[i - 1].drop + 1, "head_limit",
              $sformatf("class %0d: the head after a drop in %0d began in %0d", head_drops[i].cls + 1, head_drops[i - 1].drop, head_drops[i].head));
    foreach (head_drops[i])
      check(head_drops[i].unfit && head_drops[i].drop - head_drops[i].head >= 2001
            && head_drops[i].drop - head_drops[i].head <= 2004 - (planted("head_limit") ? 4 : 0), "head_limit",
            $sformatf("class %0d full-size head from %0d dropped at %0d%s", head_drops[i].cls + 1, head_drops[i].head,
                      head_drops[i].drop, head_drops[i].unfit ? " as unfit" : ""));
    check(head_drops.size() == 4, "head_limit", $sformatf("%0d full-size heads dropped, expected 4", head_drops.size()));

    // LIMITS OFF
    // An age or head limit of 0 turns its rule off.
    for (int cls = 0; cls < 3; cls++) write_limits(cls, 0, 0);
    for (int cls = 0; cls < 3; cls++) begin
      reg_read(cls, value, q);
      check(value == 0, "reg", $sformatf("GATE_AGE of class %0d reads %0d after writing 0", cls + 1, value));
      reg_read(4 + cls, value, q);
      check(value == 0, "reg", $sformatf("GATE_HEAD of class %0d reads %0d after writing 0", cls + 1, value));
    end
    set_figures_at_pulse(0, 65535, 0, 0);
    off_drops = 0;
    for (int cls = 0; cls < 3; cls++) queue_frame(cls, 300, 16'h0F0 + 16'(cls));
    repeat (9000) @(posedge clk);
    check(off_drops == 0 && queued(0) + queued(1) + queued(2) == 3 && !planted("limits_off"), "limits_off",
          $sformatf("with both limits at 0, %0d of 3 heads were dropped or started within 9,000 cycles", 3 - queued(0) - queued(1) - queued(2)));
    set_figures_at_pulse(0, 0, 0, 0);
    repeat (2000) @(posedge clk);
    check(queued(0) + queued(1) + queued(2) == 0 && off_drops == 0, "limits_off", "frames held under limits of 0 did not start when the window opened");

    // age 0, head 2,000: unfit; age 2,000, head 0: aged
    set_figures_at_pulse(0, 65535, 0, 0);
    write_limits(1, 0, 2000);
    write_limits(2, 2000, 0);
    off_drops = 0;
    off_kinds = '{0, 0, 0};
    queue_frame(1, 300, 16'h1F1);
    queue_frame(2, 300, 16'h1F2);
    repeat (3000) @(posedge clk);
    check(off_drops == 2 && off_kinds[1] == 1 && off_kinds[2] == 2, "limits_off",
          $sformatf("host head with age limit 0 dropped %0d (kind %0d), transit head with head limit 0 dropped %0d (kind %0d)",
                    off_drops, off_kinds[1], off_drops, off_kinds[2]));
    for (int cls = 0; cls < 3; cls++) write_limits(cls, (cls == 0) ? 50000 : 100000, 25000);
    set_figures_at_pulse(0, 0, 0, 0);
    repeat (500) @(posedge clk);
    check_counters("head");
  endtask

  // Port loss 1 to 4 cycles after a decision.
  task automatic case_loss;
    int depth[3];
    int placed[8];
    int given[8];
    reset_bench(5);
    case_kind = CK_LOSS;
    flows.delete();
    start_ticks(7000, 0, 0);
    depth = '{3, 3, 3};
    keep_fed(3000, depth);
    for (int rep = 0; rep < 3; rep++) begin
      for (int k = 1; k <= 4; k++) begin
        for (int tx = 0; tx < 2; tx++) begin
          loss_k      = k;
          loss_tx     = tx[0];
          loss_length = (rep == 0) ? 1 : $urandom_range(2, 30);
          loss_armed  = 1;
          while (loss_armed) keep_fed(1, depth);
          keep_fed(600, depth);
        end
      end
    end
    placed = '{0, 0, 0, 0, 0, 0, 0, 0};
    given  = '{0, 0, 0, 0, 0, 0, 0, 0};
    foreach (placements[i]) begin
      int slot;
      if (placements[i].id < 0) continue;
      slot = 2 * (placements[i].k - 1) + int'(placements[i].tx);
      placed[slot]++;
      if (placements[i].k <= 3) begin
        check(placements[i].given_up == placements[i].decision + placements[i].k + (planted("loss") ? 1 : 0) && !placements[i].sent, "loss",
              $sformatf("%s falling %0d cycles after the decision in %0d: given up in %0d, sent %0d", placements[i].tx ? "tx_up" : "port_up",
                        placements[i].k, placements[i].decision, placements[i].given_up, placements[i].sent));
        if (placements[i].given_up >= 0) given[slot]++;
      end else
        check(placements[i].sent || placements[i].given_up == placements[i].decision + 4, "loss",
              $sformatf("%s falling 4 cycles after the decision: neither sent nor given up in that cycle", placements[i].tx ? "tx_up" : "port_up"));
    end
    for (int slot = 0; slot < 6; slot++)
      check(given[slot] >= 2, "loss", $sformatf("%0d frames given up with %s falling %0d cycles after the decision, %0d placed",
                                               given[slot], slot % 2 ? "tx_up" : "port_up", slot / 2 + 1, placed[slot]));
    $display("loss: placements by cycle after the decision and signal (port_up, tx_up): %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             placed[0], placed[1], placed[2], placed[3], placed[4], placed[5], placed[6], placed[7]);
    keep_fed(2000, depth);
    check_counters("loss");
  endtask

  // Jumps of the media count with a backlog of the earlier count and full-size transit at line rate.
  task automatic case_jump(input int phase);
    logic [31:0] value;
    longint      q;
    int          holds_seen;
    reset_bench(5);
    hold_mode = 1;
    set_flows_stated(48000);
    audio_offset = 10;
    start_ticks(48000, phase, 0);
    margin_check = 1;
    while (tick_number < 56) begin
      @(posedge clk);
      keep_line_rate(2, 1518);
    end
    holds_seen = 0;
    // Each jump comes 56 ticks after the one before, when every 48-sample flow sends again.
    for (int round = 0; round < 6; round++) begin
      longint previous_jump;
      longint jump_size;
      jump_backlog = $urandom_range(1, 6);
      hold_extra   = $urandom_range(5, 40);
      jump_by      = (round == 4) ? -30 : 2 + $urandom_range(0, 39);
      previous_jump       = jump_pulse;
      jump_size           = jump_by;
      while (jump_pulse == previous_jump) begin
        @(posedge clk);
        keep_line_rate(2, 1518);
      end
      reg_read(3, value, q);
      check(value[1], "status", $sformatf("GATE_STATUS %h does not show the hold after a jump", value));
      begin
        longint held_from;
        held_from = cyc;
        while (gate_hold || cyc < jump_pulse + 50) begin
          @(posedge clk);
          keep_line_rate(2, 1518);
          if (gate_hold) holds_seen++;
        end
        $display("%s: the count moved by %0d at a pulse, %0d batches of the earlier count left, gate_hold high for %0d cycles",
                 test_case, jump_size, jump_backlog, cyc - held_from);
      end
      while (tick_number < 56 * (round + 2)) begin
        @(posedge clk);
        keep_line_rate(2, 1518);
      end
    end
    check(holds_seen > 1000, "hold_gate", $sformatf("gate_hold was high for only %0d cycles", holds_seen));
    $display("%s: %0d audio frames judged, smallest margin %0d.%0d cycles, %0d cycles with gate_hold high", test_case, judged,
             min_margin / 5, 2 * (min_margin % 5), holds_seen);
    check_counters(test_case);
  endtask

  task automatic wait_queue_word;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (bridge_class > 0 && sq_sent > 4) break;
    end
  endtask

  task automatic wait_audio_word;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (bridge_class == 0 && bridge_bytes > 40) break;
    end
  endtask

  task automatic run_case;
    int          depth[3];
    logic [31:0] value;
    longint      q;

    case (test_case)
      // No audio: frames wait only for the line estimate and go in class order.
      "basic": begin
        bridge_stalls = 1;
        feed_rate = '{300, 150, 4};
        reset_bench(5);
        flows.delete();
        start_ticks(1000, 0, 0);
        depth = '{3, 3, 4};
        keep_fed(2500, depth);
        status_read(value);
        check(value[0] && !value[1] && !value[2] && !planted("status"), "status",
              $sformatf("GATE_STATUS %h after the hold with no look-ahead, expected port_up alone", value));
        reg_write_word(26, 32'hFFFF_FFFF);
        reg_write_word(63, 32'hFFFF_FFFF);
        reg_read(26, value, q);
        check(value == 0 && !planted("unlisted"), "reg", $sformatf("offset 0x1A reads %h after a write", value));
        reg_read(63, value, q);
        check(value == 0, "reg", $sformatf("offset 0x3F reads %h after a write", value));
        depth = '{6, 8, 12};
        keep_fed(50000, depth);
        check_counters("basic");
      end

      // Random look-ahead sequences, random audio frames, holds and reserves, mixed lengths.
      "lookahead": begin
        bridge_stalls  = 1;
        lookahead_mode = 1;
        lookahead_junk = 1;
        hold_mode      = 2;
        reset_bench(5);
        flows.delete();
        start_ticks(2000, $urandom_range(0, 2), 0);
        depth = '{4, 6, 10};
        for (int round = 0; round < 12; round++) begin
          reserve_request = (round % 4 == 0) ? 25 : (round % 4 == 1) ? $urandom_range(600, 1300) : $urandom_range(0, 400);
          for (int cycle = 0; cycle < 10000; cycle++) begin
            keep_fed(1, depth);
            if ($urandom_range(0, 3999) == 0) loose_audio(cyc + 2, $urandom_range(1, 3));
          end
        end
        check(starts.size() > 300, "decision", $sformatf("only %0d starts to compare", starts.size()));
        check_counters("lookahead");
      end

      // Random flows with the look-ahead following their frames, arbitrary values after each
      // pulse, random hand-over, gaps, bridge stalls and reserves.
      "audio_random": begin
        bridge_stalls  = 1;
        lookahead_junk = 1;
        audio_gap_max  = 2;
        audio_spread   = 30;
        reset_bench(5);
        start_ticks(3000, $urandom_range(0, 2), 0);
        set_flows_random();
        depth = '{4, 6, 10};
        for (int round = 0; round < 8; round++) begin
          reserve_request = (round % 4 == 0) ? 25 : $urandom_range(0, 400);
          audio_offset = int'($urandom_range(0, 63)) - 23;
          keep_fed(14000, depth);
          if (round % 3 == 2) set_flows_random();
        end
        check_counters("audio_random");
      end

      // Batches released late in their tick with gaps between frames, so that later pulses find
      // frames still to start and the remainder holds the gate.
      "late": begin
        bridge_stalls = 1;
        audio_gap_max = 20;
        reset_bench(5);
        flows.delete();
        for (int i = 0; i < 18; i++) flows.push_back('{p: 6, c: 4, offset: 2 * (i % 3), first_due: 21010});
        for (int i = 0; i < 5; i++) flows.push_back('{p: 48, c: 3, offset: 10 * i, first_due: 21060});
        start_ticks(21000, 0, 0);
        depth = '{4, 6, 10};
        for (int round = 0; round < 8; round++) begin
          audio_offset = $urandom_range(820, 940);
          keep_fed(8000, depth);
        end
        $display("late: %0d pulses found audio of the tick before still to start", late_pulses);
        check(late_pulses >= 20 && !planted("late"), "late", $sformatf("only %0d pulses found audio still to start", late_pulses));
        check_counters("late");
      end

      "full_1518":  case_full(1518, 10);
      "full_1514":  case_full(1514, 10);
      "full_early": case_full(1518, -23);
      "windows_0":  case_windows(0);
      "windows_1":  case_windows(1);
      "row14":      case_row14(10);
      "row14_early": case_row14(-23);
      "row14_ptp":  case_row14_ptp();
      "head":       case_head();
      "loss":       case_loss();
      "jump":       case_jump(0);
      "jump_1":     case_jump(1);
      "jump_2":     case_jump(2);

      // The stated load with frames of mixed lengths at line rate in every class, reserve 121.
      "stated_mixed": begin
        bit status_seen;
        reserve_request = 121;
        reset_bench(5);
        set_flows_stated(48000);
        start_ticks(48000, 1, 0);
        margin_check = 1;
        status_seen  = 0;
        feed_rate = '{400, 200, 8};
        depth = '{2, 3, 3};
        wait_ticks(50);
        // PTP and host frames come faster than the line takes them, so under strict class order
        // few transit frames start while they are fed. Then only transit frames are fed until
        // GATE_STATUS has been read during one, for up to 150,000 cycles: a full-size transit
        // head that met the rule once, while an earlier class started, waits for its age limit
        // of 100,000 cycles when no window holds it again.
        for (int cycle = 0; cycle < 240000 && (cycle < 90000 || !status_seen); cycle++) begin
          keep_fed(1, (cycle < 90000) ? depth : '{0, 0, 3});
          if (queued(2) < 3) queue_frame(2, random_length(2), 16'(cycle));
          if (!status_seen && bridge_class == 3 && bridge_bytes > 200) begin
            reg_read(3, value, q);
            check(value[0] && !value[1] && value[2] && value[3] && value[5:4] == 2'd3 && !planted("status"), "status",
                  $sformatf("GATE_STATUS %h during a transit frame at the stated load", value));
            status_seen = 1;
          end
        end
        check(status_seen, "status", "no transit frame to read GATE_STATUS during");
        $display("stated_mixed: reserve %0d, %0d audio frames judged, smallest margin %0d.%0d cycles, %0d non-audio starts",
                 egress_reserve, judged, min_margin / 5, 2 * (min_margin % 5), starts.size());
        check_counters("stated_mixed");
      end

      // Age limits set low, heads held back by the audio load and by each other.
      "age": begin
        reset_bench(5);
        set_flows_stated(11000);
        start_ticks(11000, 0, 0);
        repeat (100) @(posedge clk);
        reg_write_word(0, 32'd900);
        reg_write_word(1, 32'd1500);
        reg_write_word(2, 32'd2500);
        reg_read(0, value, q);
        check(value == 900, "reg", "GATE_AGE_PTP does not read back");
        depth = '{10, 20, 40};
        keep_fed(60000, depth);
        check_counters("age");
      end

      // Link loss with the bridge running, then bridge resets, in mid-traffic.
      "link": begin
        reset_bench(5);
        set_flows_stated(13000);
        start_ticks(13000, 0, 0);
        depth = '{4, 6, 10};
        keep_fed(5000, depth);
        for (int round = 0; round < 12; round++) begin
          keep_fed($urandom_range(1000, 3000), depth);
          if (round % 2 == 0) port_down_left = $urandom_range(5, 400);
          else begin
            if (round % 4 == 1) wait_queue_word();
            else wait_audio_word();
            tx_down_left = $urandom_range(5, 200);
          end
          keep_fed(500, depth);
          reg_read(3, value, q);
        end
        keep_fed(4000, depth);
        check(audio_cut >= 2, "tx_reset", $sformatf("bridge resets cut %0d audio frames", audio_cut));
        check_counters("link");
      end

      // Core reset in mid-traffic, and an access in the first cycle after it.
      "reset": begin
        reset_bench(5);
        set_flows_stated(17000);
        start_ticks(17000, 0, 0);
        depth = '{4, 6, 10};
        keep_fed(8000, depth);
        for (int round = 0; round < 4; round++) begin
          wait_queue_word();
          reset_bench($urandom_range(1, 6));
          set_flows_stated(17000 + 100 * round);
          start_ticks(17000 + 100 * round, 0, 0);
          keep_fed(6000, depth);
          check_counters("reset");
        end
      end

      // The cycle count wraps while frames wait and age.
      "wrap": begin
        bridge_stalls = 1;
        now_base = 32'hFFFF_FFFF - 32'(cyc) - 32'd30000;
        reset_bench(5);
        set_flows_stated(19000);
        start_ticks(19000, 0, 0);
        repeat (50) @(posedge clk);
        write_limits(0, 2000, 1500);
        write_limits(1, 4000, 3000);
        write_limits(2, 6000, 5000);
        depth = '{6, 12, 20};
        keep_fed(60000, depth);
        check_counters("wrap");
      end

      default: check(0, "case", $sformatf("unknown case %s", test_case));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("case=%s", test_case)) test_case = "basic";
    if (planted("unknown_case")) test_case = {test_case, "_unknown"};
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    run_case();
    repeat (20) @(posedge clk);
    foreach (fail_count[name]) $display("check %s failed %0d times", name, fail_count[name]);
    $display("%s: frames sent by class %0d %0d %0d, %0d audio frames, %0d cut, %0d discarded by the egress, %0d non-audio starts, %0d pulses with a late remainder",
             test_case, counts.sent[0], counts.sent[1], counts.sent[2], audio_started, audio_cut, audio_discarded,
             starts.size(), late_pulses);
    begin
      string pipes;
      pipes = "";
      for (int p = 0; p < PIPELINES; p++)
        if (alive[p]) pipes = {pipes, $sformatf(" (%0d, %0d, %0d, %0d)", p / 27, (p / 9) % 3, (p / 3) % 3, p % 3)};
      $display("%s: pipelines (limit age, entry 0 age, remainder age, wear lag) that agree with every decision:%s; %0d restarts",
               test_case, pipes, pipe_resets);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
