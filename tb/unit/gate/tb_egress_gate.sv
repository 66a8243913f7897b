// Testbench for the egress gate with three frame queues, an audio egress model and a look-ahead model.
module tb_egress_gate;
  import aoip_pkg::*;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  always #10 clk = ~clk;

  localparam longint INF = 64'h3FFF_FFFF_FFFF_FFFF;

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
  logic [2:0][15:0]     gate_wire_cycles = '0;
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
  logic [2:0]           drop_valid;
  logic [2:0][15:0]     drop_meta;
  logic                 drop_event;

  // The bridge's core side is reset with the core.
  assign tx_ready = bridge_ready && tx_up && rst_n;

  egress_gate #(.META_BITS(16)) dut (
    .clk, .rst_n, .now,
    .audio_valid, .audio_ready, .audio_word,
    .queue_head_valid, .queue_head_bytes, .queue_head_meta, .queue_head_time,
    .queue_start, .queue_drop, .queue_valid, .queue_ready, .queue_word,
    .tx_valid, .tx_ready, .tx_word, .tx_up, .port_up,
    .gate_wire_cycles, .tick, .tick_jump, .egress_reserve,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .out_frame_start, .out_frame_class, .out_frame_meta, .drop_valid, .drop_meta, .drop_event
  );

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

  // Structural checks are planted by inverting the condition the checker sees.
  localparam string INVERTED[8] = '{"start", "drop", "drop_out", "frame", "audio_wait", "reset", "reg_timing", "link"};

  task automatic check(input bit condition, input string name, input string message);
    foreach (INVERTED[i]) if (inject == INVERTED[i] && name == INVERTED[i]) condition = !condition;
    if (condition) passed++;
    else begin
      failed++;
      if (!fail_count.exists(name)) fail_count[name] = 0;
      fail_count[name]++;
      if (fail_count[name] <= 5) $display("FAIL %s cycle %0d: %s", name, cyc, message);
    end
  endtask

  // FRAME CONTENT
  function automatic logic [31:0] word_data(input int frame_id, input int index);
    return 32'(frame_id) * 32'd2654435761 ^ 32'(index) * 32'd40503 ^ 32'h5A5A_0000;
  endfunction

  // Queue frames start at lane 0, audio frames at lane 2 of word 0.
  function automatic int queue_words(input int bytes);
    return (bytes + 3) / 4;
  endfunction

  function automatic tx_word_t queue_frame_word(input int frame_id, input int bytes, input int index);
    tx_word_t word;
    word.data = word_data(frame_id, index);
    word.sop  = (index == 0);
    word.eop  = (index == queue_words(bytes) - 1);
    word.lane = word.eop ? 2'((bytes - 1) % 4) : 2'd0;
    return word;
  endfunction

  function automatic int audio_words(input int bytes);
    return (bytes + 2 + 3) / 4;
  endfunction

  function automatic tx_word_t audio_frame_word(input int frame_id, input int bytes, input int index);
    tx_word_t word;
    word.data = word_data(frame_id, index);
    word.sop  = (index == 0);
    word.eop  = (index == audio_words(bytes) - 1);
    word.lane = word.sop ? 2'd2 : (word.eop ? 2'((bytes + 1) % 4) : 2'd0);
    return word;
  endfunction

  // Bytes a word carries.
  function automatic int word_bytes(input tx_word_t word);
    if (word.sop) return 4 - int'(word.lane);
    if (word.eop) return int'(word.lane) + 1;
    return 4;
  endfunction

  function automatic int wire_cycles_of(input int bytes);
    return (2 * (bytes + 24) + 4) / 5;
  endfunction

  // Deadline of due tick t + k in cycles after the pulse of t.
  function automatic longint deadline_offset(input int k);
    case (k)
      -1:      return 208;
      0:       return 1250;
      1:       return 2291;
      default: return 3333;
    endcase
  endfunction

  // Moment the batch due at t + j would begin on the wire, in cycles after the pulse of t.
  function automatic longint batch_offset(input int j);
    return (longint'(j) * 3125) / 3 + 50;
  endfunction

  // LINE LIMIT
  // In units of 4 ns. remainder is w[-1] in units, look-ahead entries in cycles. The deadline
  // terms and the batch term can be left out, to compare them.
  function automatic longint limit_units(input int w0, input int w1, input int w2, input longint remainder,
                                         input longint t0, input longint reserve,
                                         input bit deadline_terms = 1, input bit batch_term = 1);
    longint best;
    longint sum;
    int     entries[3];
    entries = '{w0, w1, w2};
    best = INF;
    sum  = remainder;
    if (deadline_terms && remainder != 0) best = 5 * deadline_offset(-1) - sum - 5 * reserve;
    for (int k = 0; k < 3; k++) begin
      sum += 5 * longint'(entries[k]);
      if (deadline_terms && entries[k] != 0 && 5 * deadline_offset(k) - sum - 5 * reserve < best)
        best = 5 * deadline_offset(k) - sum - 5 * reserve;
    end
    if (batch_term) begin
      for (int j = 1; j < 3; j++) begin
        if (entries[j] != 0) begin
          longint batch_units;
          batch_units = 5 * batch_offset(planted("batch_term") ? j + 1 : j);
          if (batch_units < best) best = batch_units;
          break;
        end
      end
    end
    if (best == INF) return INF;
    return 5 * t0 + best;
  endfunction

  // QUEUE WRITERS
  typedef struct packed {
    int          id;
    int          cls;
    int          bytes;
    logic [15:0] meta;
    longint      queued;      // cycle of its commit
    longint      head_since;  // first cycle at the head
  } qframe_t;

  // One queue each for all classes, because Verilator mishandles arrays of queues.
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
  bit      writing[3]     = '{0, 0, 0};
  qframe_t write_frame[3];
  int      write_index[3] = '{0, 0, 0};
  int      held[3]        = '{0, 0, 0};   // descriptors in use
  int      next_frame_id  = 1;
  localparam int QUEUE_DESCRIPTORS[3] = '{16, 32, 64};
  localparam int QUEUE_WORDS[3]       = '{512, 1024, 4096};

  task automatic queue_frame(input int cls, input int bytes, input logic [15:0] meta);
    qframe_t frame;
    frame.id         = next_frame_id++;
    frame.cls        = cls;
    frame.bytes      = bytes;
    frame.meta       = (cls == 2) ? {12'd0, meta[3:0]} : meta;
    frame.queued     = -1;
    frame.head_since = -1;
    to_write.push_back(frame);
  endtask

  // Words held per queue, as the writer reckons them.
  int words_held[3] = '{0, 0, 0};

  task automatic run_writers;
    for (int q = 0; q < 3; q++) begin
      wr_valid[q]  <= 1'b0;
      wr_commit[q] <= 1'b0;
      if (!writing[q] && first_of(0, q) >= 0) begin
        int      n;
        int      i;
        qframe_t next;
        i = first_of(0, q);
        n = queue_words(to_write[i].bytes);
        if (words_held[q] + n + 4 <= QUEUE_WORDS[q] && held[q] < QUEUE_DESCRIPTORS[q] - 1) begin
          next = to_write[i];
          to_write.delete(i);
          write_frame[q] = next;
          writing[q]     = 1;
          write_index[q] = 0;
          words_held[q] += n;
          held[q]++;
        end
      end
      if (writing[q]) begin
        tx_word_t word;
        word = queue_frame_word(write_frame[q].id, write_frame[q].bytes, write_index[q]);
        wr_valid[q] <= 1'b1;
        wr_word[q]  <= word;
        write_index[q]++;
        if (word.eop) begin
          wr_commit[q] <= 1'b1;
          wr_meta[q]   <= write_frame[q].meta;
          writing[q]   = 0;
          write_frame[q].queued = cyc + 1;
          committed.push_back(write_frame[q]);
        end
      end
    end
  endtask

  // AUDIO EGRESS MODEL
  typedef struct packed {
    int     id;
    int     bytes;
    longint due;
    longint release_cycle;
    int     wire_cycles;
    longint start_units;
  } aframe_t;

  aframe_t audio_pending[$];
  aframe_t audio_bucket[longint][$];  // frames by due tick, made two ticks ahead
  aframe_t audio_current;
  bit      audio_active   = 0;
  int      audio_index    = 0;
  longint  audio_last_end = -100;
  int      audio_delay    = 10;         // first word of a batch after its pulse
  int      audio_gap_max  = 0;          // idle cycles between frames, at random up to this
  int      audio_gap      = 0;
  longint  remaining[longint];          // look-ahead truth: wire cycles not started, by due tick
  int      audio_started  = 0;
  int      audio_cut      = 0;

  // Flows of the load: packet time, channels, offset.
  typedef struct packed { int p; int c; int offset; } flow_t;
  flow_t flows[$];

  task automatic make_batch(input longint due);
    int lengths[$];
    if (audio_bucket.exists(due)) return;
    audio_bucket[due] = {};
    remaining[due] = 0;
    foreach (flows[f]) begin
      if (due % flows[f].p == longint'(flows[f].offset % flows[f].p)) lengths.push_back(54 + 3 * flows[f].p * flows[f].c);
    end
    lengths.sort();
    batch_size[due] = lengths.size();
    foreach (lengths[i]) begin
      aframe_t frame;
      frame.id            = next_frame_id++;
      frame.bytes         = lengths[i];
      frame.due           = due;
      frame.release_cycle = -1;
      frame.wire_cycles          = wire_cycles_of(lengths[i]);
      frame.start_units   = 0;
      audio_bucket[due].push_back(frame);
      remaining[due] += frame.wire_cycles;
    end
  endtask

  task automatic release_batch(input longint due, input longint pulse_cycle);
    if (!audio_bucket.exists(due)) return;
    foreach (audio_bucket[due][i]) begin
      aframe_t frame;
      frame = audio_bucket[due][i];
      frame.release_cycle = pulse_cycle + audio_delay;
      audio_pending.push_back(frame);
    end
    audio_bucket.delete(due);
  endtask

  // TICKS AND LOOK-AHEAD
  longint media_count    = 1000;
  longint next_tick      = 0;
  longint tick_number    = 0;
  longint tick_origin    = 0;
  longint last_pulse     = -1000000;
  longint pulse_cycle_of[longint];      // due tick to the cycle of its pulse
  bit     ticks_on       = 0;
  bit     lookahead_junk = 0;
  longint jump_at        = -1;          // tick number of a planned jump
  longint jump_by        = 0;
  bit     jump_done      = 0;
  int     pulses_seen    = 0;
  int     hold_pulses    = 2;           // pulses still to come before decisions resume

  function automatic longint entry(input longint due);
    return remaining.exists(due) ? remaining[due] : 0;
  endfunction

  // BRIDGE MODEL
  // A 32-word FIFO read by a MAC model at 2 units a byte, 5 units a cycle, that starts a
  // frame once it holds 16 words or the whole frame.
  typedef struct packed { int bytes; bit eop; } fifo_word_t;
  fifo_word_t bridge_fifo[$];
  int  bridge_mode   = 1;               // 0 always ready, 1 FIFO and MAC, 2 as 1 with random stalls
  bit  mac_active    = 0;
  int  mac_phase     = 0;
  longint mac_budget = 0;
  int  frames_in_fifo_complete = 0;

  function automatic int head_frame_words;
    int n;
    n = 0;
    foreach (bridge_fifo[i]) begin
      n++;
      if (bridge_fifo[i].eop) return -n;    // negative: whole frame present
    end
    return n;
  endfunction

  task automatic run_mac;
    int w;
    if (!mac_active) begin
      mac_budget = 0;
      w = head_frame_words();
      if (bridge_fifo.size() != 0 && (w < 0 || w >= 16)) begin
        mac_active = 1;
        mac_phase  = 0;
      end
    end
    if (mac_active) begin
      mac_budget += 5;
      for (int step = 0; step < 4; step++) begin
        if (mac_phase == 0 && mac_budget >= 16) begin
          mac_budget -= 16;
          mac_phase = 1;
        end else if (mac_phase == 1 && bridge_fifo.size() != 0 && mac_budget >= 2 * bridge_fifo[0].bytes) begin
          mac_budget -= 2 * bridge_fifo[0].bytes;
          if (bridge_fifo[0].eop) mac_phase = 2;
          void'(bridge_fifo.pop_front());
        end else if (mac_phase == 2 && mac_budget >= 32) begin
          mac_budget -= 32;
          mac_active = 0;
          break;
        end
      end
    end
  endtask

  // REFERENCE STATE, PER CYCLE
  typedef struct {
    int     wl[3];
    longint reserve;
    longint t0;
    longint rem_lenient;
    longint rem_strict;
    longint busy;
  } state_t;

  state_t history[64];

  function automatic int h(input longint x);
    return int'(((x % 64) + 64) % 64);
  endfunction

  longint rem_lenient = 0;
  longint rem_strict  = 0;
  bit     audio_wears = 0;      // the audio frame in the bridge began at or after the latest pulse
  int     late_pulses = 0;      // pulses that found audio of the tick before still to start
  longint busy_units  = 0;
  longint frame_start_units = 0;
  int     frame_bytes = 0;
  longint audio_line_end = 0;      // where the last audio frame leaves the line
  longint batch_begun = -1;        // due tick of the last batch whose first frame began
  longint t0 = -1000000;
  int     wl_previous[3] = '{0, 0, 0};

  function automatic longint lenient_limit(input longint c);
    state_t s;
    longint reserve;
    s = history[h(c)];
    reserve = s.reserve;
    for (longint j = c - 6; j < c; j++) if (history[h(j)].reserve < reserve) reserve = history[h(j)].reserve;
    return limit_units(s.wl[0], s.wl[1], s.wl[2], s.rem_lenient, s.t0, reserve);
  endfunction

  function automatic longint strict_limit(input longint c);
    state_t s;
    longint reserve;
    s = history[h(c - 6)];
    reserve = s.reserve;
    for (longint j = c - 5; j <= c; j++) if (history[h(j)].reserve > reserve) reserve = history[h(j)].reserve;
    return limit_units(s.wl[0], s.wl[1], s.wl[2], s.rem_strict, history[h(c)].t0, reserve);
  endfunction

  function automatic bit rule_met(input longint c, input int bytes, input longint limit);
    longint begin_units;
    begin_units = 5 * (c + 44);
    if (history[h(c)].busy > begin_units) begin_units = history[h(c)].busy;
    return begin_units + 2 * (longint'(bytes) + 24) <= limit;
  endfunction

  // AGE LIMITS
  // The register value, and the cycles around a write in which either value may be used.
  longint age_limit[3]      = '{50000, 100000, 100000};
  longint age_limit_old[3]  = '{50000, 100000, 100000};
  longint age_settled[3]    = '{0, 0, 0};

  function automatic longint head_age(input int q);
    return longint'(32'(now - queue_head_time[q]));
  endfunction

  function automatic bit age_known(input int q);
    return cyc >= age_settled[q];
  endfunction

  // OBSERVED HISTORY, per cycle
  logic [2:0]       head_valid_h[64];
  logic [2:0][10:0] head_bytes_h[64];
  logic [2:0][31:0] head_time_h[64];
  logic [2:0][15:0] head_meta_h[64];
  logic [63:0]      audio_first_h = '0;
  logic [63:0]      port_ok_h     = '0;
  longint           last_input_change = 0;

  // FRAME TRACKING
  qframe_t started_frame;
  bit      start_pending     = 0;    // started by the gate, first word not yet taken
  bit      queue_in_progress = 0;    // from rd_start to its last word
  longint  queue_frame_end   = -100;
  int      bridge_class      = -1;   // class of the frame the bridge is taking, -1 none
  int      bridge_index      = 0;
  bit      audio_in_bridge   = 0;
  bit      discarding        = 0;    // tx_up fell while a queue frame was started
  int      discard_words     = 0;
  longint  discard_since     = 0;
  int      queue_read_index[3] = '{0, 0, 0};
  bit      expect_sop        = 0;    // after a bridge reset

  // Counts, as the registers should show them. snapshot[int'(c % 256)] holds the counts after cycle c.
  typedef struct { int sent[3]; int aged[3]; int discarded[3]; int ambiguous[3]; } counts_t;
  counts_t counts;
  counts_t snapshot[256];

  // Decision holds.
  longint age_run[3]      = '{0, 0, 0};
  longint down_run[3]     = '{0, 0, 0};
  int     live_run[3]     = '{0, 0, 0};
  bit     tx_up_seen      = 1;
  bit     port_up_seen    = 1;
  longint port_down_since = -1;
  longint last_port_down  = -100000;

  // Case-specific records.
  bit     window_check = 0;          // the Windows figures apply: stated load or the row 14 flows
  int     window_longest = 0;        // longest frame that fits any window
  int     long_started = 0;          // frames over the longest that fits
  int     long_aged = 0;
  int     fitting_started = 0;       // transit frames up to the longest that fits
  int     longest_started = 0;       // frames of exactly the longest that fits
  int     probe_started[2] = '{0, 0};  // host frames of 579 and 582 bytes at the stated load
  int     window_starts[int];        // starts by the size of the batch they precede
  int     pair_due[int];             // PTP pair frame to the count of the tick it was queued in
  int     pair_second = -1;          // second frame of the pair whose first has started
  int     pairs_exempt = 0;
  longint min_margin_units = INF;
  bit     margin_check = 0;
  longint ptp_wait_max = 0;
  int     ptp_sent = 0;
  int     host_sent_small = 0;
  int     row14_host_started = 0;
  int     row14_host_aged = 0;
  int     batch_size[longint];           // due tick to frames in its batch
  bit     status_seen    = 0;
  int     tight_starts   = 0;            // starts that end within 10 cycles of the limit
  int     limited_starts = 0;            // starts under a limit
  int     live_longest   = 0;
  int     discards       = 0;            // started queue frames thrown away at a bridge reset

  function automatic bit decision_allowed(input longint c);
    state_t s;
    s = history[h(c)];
    if (hold_pulses_at(c) != 0) return 0;
    if (c < s.t0 + 12) return 0;
    if (audio_first_h[h(c)]) return 0;
    if (!port_ok_h[h(c)]) return 0;
    if (batch_pending_strict(c)) return 0;
    return 1;
  endfunction

  // Audio due by the current tick not yet started: entry 0 or the late remainder not zero. The
  // lenient form takes the values of the decision cycle, the strict one any of the 6 before it.
  function automatic bit batch_pending_lenient(input longint c);
    return history[h(c)].wl[0] != 0 || history[h(c)].rem_lenient != 0;
  endfunction

  function automatic bit batch_pending_strict(input longint c);
    for (longint j = c - 6; j <= c; j++)
      if ((history[h(j)].wl[0] != 0 || history[h(j)].rem_strict != 0) && !planted("live_batch")) return 1;
    return 0;
  endfunction

  // Pulses still to wait for, per cycle.
  int hold_h[64];
  function automatic int hold_pulses_at(input longint c);
    return hold_h[h(c)];
  endfunction

  // In-progress flags per cycle: a queue frame from its start, an audio frame from its first word.
  logic [63:0] busy_h = '0;

  tx_word_t audio_word_previous = '0;
  always @(posedge clk) audio_word_previous <= audio_word;

  // MAIN LOOP
  // Samples every output for the cycle that ends at this edge, checks it, and drives the next cycle.
  always @(posedge clk) begin
    longint c;
    bit     transfer;
    bit     audio_taken;
    c = cyc;

    if (!rst_n) begin
      audio_valid <= 1'b0;
      history[h(c)].wl          = '{0, 0, 0};
      history[h(c)].reserve     = egress_reserve;
      history[h(c)].t0          = t0;
      history[h(c)].rem_lenient = 0;
      history[h(c)].rem_strict  = 0;
      history[h(c)].busy        = 0;
      check(!audio_ready && queue_start == 0 && queue_drop == 0 && queue_ready == 0 && !out_frame_start, "reset",
            $sformatf("the gate takes or starts a transfer while in reset: audio_ready %b start %b drop %b ready %b frame_start %b",
                      audio_ready, queue_start, queue_drop, queue_ready, out_frame_start));
      hold_h[h(c)] = 2;
      port_ok_h[h(c)] = 1'b0;
      audio_first_h[h(c)] = 1'b0;
      busy_h[h(c)] = 1'b0;
    end else begin
      // RECORD THE CYCLE
      history[h(c)].wl          = '{int'(gate_wire_cycles[0]), int'(gate_wire_cycles[1]), int'(gate_wire_cycles[2])};
      history[h(c)].reserve     = egress_reserve;
      history[h(c)].t0          = tick ? c : t0;
      history[h(c)].rem_lenient = rem_lenient;
      history[h(c)].rem_strict  = rem_strict;
      history[h(c)].busy        = busy_units;
      head_valid_h[h(c)]        = queue_head_valid;
      head_bytes_h[h(c)]        = queue_head_bytes;
      head_time_h[h(c)]         = queue_head_time;
      head_meta_h[h(c)]         = queue_head_meta;
      audio_first_h[h(c)]       = audio_valid && audio_word.sop;
      port_ok_h[h(c)]           = port_up && tx_up;
      hold_h[h(c)]              = hold_pulses;
      busy_h[h(c)]              = queue_in_progress || audio_in_bridge;
      if (history[h(c)].wl != history[h(c - 1)].wl || history[h(c)].reserve != history[h(c - 1)].reserve
          || rem_strict != history[h(c - 1)].rem_strict || busy_units != history[h(c - 1)].busy
          || queue_head_valid != head_valid_h[h(c - 1)] || queue_head_time != head_time_h[h(c - 1)]
          || queue_head_bytes != head_bytes_h[h(c - 1)] || !(port_up && tx_up) || tick || !age_known(0)
          || !age_known(1) || !age_known(2)) last_input_change = c;

      // QUEUE HEADS
      for (int q = 0; q < 3; q++) begin
        if (queue_head_valid[q]) begin
          check(first_of(1, q) >= 0, "model", $sformatf("queue %0d shows a head the writer did not commit", q));
          if (first_of(1, q) >= 0) begin
            int i;
            i = first_of(1, q);
            check(int'(queue_head_bytes[q]) == committed[i].bytes && queue_head_meta[q] == committed[i].meta
                  && !(planted("model") && committed[i].bytes == 61),
                  "model", $sformatf("queue %0d head differs from the frame committed", q));
            if (committed[i].head_since < 0) committed[i].head_since = c;
          end
        end
        check(!dropped_full[q] && !dropped_bad[q], "model", $sformatf("queue %0d dropped a frame at its commit", q));
      end

      // STARTS
      // A start in this cycle is the decision of the cycle before.
      check($countones(queue_start) <= 1, "start", "two queues started at once");
      for (int q = 0; q < 3; q++) begin
        if (queue_start[q] && !queue_drop[q]) begin
          longint d;
          longint limit;
          int     bytes;
          longint age;
          d     = c - 1;
          bytes = (first_of(1, q) >= 0) ? committed[first_of(1, q)].bytes : int'(head_bytes_h[h(d - 1)][q]);
          age   = longint'(32'(now_base + 32'(d - 1) - head_time_h[h(d)][q]));
          check(queue_head_valid[q] && head_valid_h[h(d)][q], "start",
                $sformatf("queue %0d started without a head", q));
          check(!busy_h[h(d)] && !start_pending && !queue_in_progress && !(planted("hold_progress") && queue_frame_end >= d - 8), "hold_progress",
                $sformatf("queue %0d started while a frame was in progress", q));
          check(!audio_first_h[h(d)] && !(planted("hold_audio") && audio_last_end >= d - 30), "hold_audio", $sformatf("queue %0d started while audio offered a first word", q));
          check(d >= history[h(d)].t0 + (planted("hold") ? 300 : 12), "hold_tick",
                $sformatf("queue %0d decided %0d cycles after a tick pulse", q, d - history[h(d)].t0));
          check(hold_pulses_at(d) == 0 && !(planted("hold_jump") && pulses_seen < 4), "hold_jump", $sformatf("queue %0d started before the second pulse after a reset or jump", q));
          check(port_ok_h[h(d)] && !(planted("hold_port") && last_port_down >= d - 2000), "hold_port", $sformatf("queue %0d started while port_up or tx_up was low", q));
          check(!batch_pending_lenient(d) && !(planted("hold_batch") && history[h(d)].wl[1] != 0), "hold_batch",
                $sformatf("queue %0d decided while audio of the current tick had not started: entry 0 %0d, late remainder %0d units",
                          q, history[h(d)].wl[0], history[h(d)].rem_lenient));
          if (age_known(q)) check(age <= age_limit[q] + (planted("age_start") ? -age_limit[q] : 0), "age_start",
                                  $sformatf("queue %0d head started at age %0d over its limit %0d", q, age, age_limit[q]));
          limit = lenient_limit(d) - (planted("rule") ? 5 * 200 : 0);
          if (limit < INF / 2) begin
            longint ends;
            ends = ((history[h(d)].busy > 5 * (d + 44)) ? history[h(d)].busy : 5 * (d + 44)) + 2 * (bytes + 24);
            if (limit - ends < 5 * 10) tight_starts++;
            limited_starts++;
          end
          if (stated_case()) begin
            longint deadline_limit;
            longint batch_limit;
            deadline_limit = limit_units(history[h(d)].wl[0], history[h(d)].wl[1], history[h(d)].wl[2], history[h(d)].rem_lenient,
                                         history[h(d)].t0, history[h(d)].reserve, 1, 0);
            batch_limit    = limit_units(history[h(d)].wl[0], history[h(d)].wl[1], history[h(d)].wl[2], history[h(d)].rem_lenient,
                                         history[h(d)].t0, history[h(d)].reserve, 0, 1);
            check(deadline_limit >= batch_limit + (planted("stated") ? 5 * 300 : 0), "stated",
                  $sformatf("a deadline term (%0d units after the pulse) is tighter than the batch term (%0d) at the stated load",
                            deadline_limit - 5 * history[h(d)].t0, batch_limit - 5 * history[h(d)].t0));
          end
          check(rule_met(d, bytes, limit), "rule",
                $sformatf("queue %0d head of %0d bytes decided at %0d: begins %0d, ends %0d units, limit %0d units (R %0d)",
                          q, bytes, d, (history[h(d)].busy > 5 * (d + 44)) ? history[h(d)].busy : 5 * (d + 44),
                          ((history[h(d)].busy > 5 * (d + 44)) ? history[h(d)].busy : 5 * (d + 44)) + 2 * (bytes + 24),
                          limit - 5 * history[h(d)].t0, history[h(d)].reserve));

          // Class order: an earlier head that was valid, young and fitting by the strict limit wins.
          for (int i = 0; i < 3; i++) begin
            bit earlier;
            earlier = planted("order") ? (i > q) : (i < q);
            if (earlier && head_valid_h[h(d - 1)][i] && head_valid_h[h(d)][i] && age_known(i)
                && longint'(32'(now_base + 32'(d) - head_time_h[h(d)][i])) + 2 <= age_limit[i]
                && rule_met(d, int'(head_bytes_h[h(d - 1)][i]), strict_limit(d)))
              check(0, "order", $sformatf("queue %0d started while queue %0d's head met the rule", q, i));
          end

          if (first_of(1, q) >= 0 && queue_head_valid[q]) begin
            started_frame = committed[first_of(1, q)];
            committed.delete(first_of(1, q));
            start_pending = 1;
            queue_in_progress = 1;
            queue_read_index[q] = 0;
            counts_started(q, started_frame, c);
          end
        end
      end

      // DROPS
      for (int q = 0; q < 3; q++) begin
        check(drop_valid[q] == queue_drop[q], "drop_out", $sformatf("drop_valid of queue %0d differs from rd_drop", q));
        if (queue_drop[q]) begin
          bit aged;
          bit down;
          aged = age_known(q) && head_age(q) > age_limit[q] + (planted("age_drop") ? 1000 : 0);
          down = !port_ok_h[h(c)] || !port_ok_h[h(c - 1)] || !port_ok_h[h(c - 2)] || !port_ok_h[h(c - 3)];
          check(queue_head_valid[q], "drop", $sformatf("queue %0d dropped without a head", q));
          check(aged || down || !age_known(q), "age_drop",
                $sformatf("queue %0d head dropped at age %0d, limit %0d, port up", q, head_age(q), age_limit[q]));
          check(drop_meta[q] == queue_head_meta[q] + (planted("drop_meta") ? 16'd1 : 16'd0), "drop_meta",
                $sformatf("drop_meta of queue %0d is %h, head meta %h", q, drop_meta[q], queue_head_meta[q]));
          if (aged && down) counts.ambiguous[q]++;
          else if (aged) counts.aged[q]++;
          else counts.discarded[q]++;
          if (first_of(1, q) >= 0) begin
            qframe_t gone;
            gone = committed[first_of(1, q)];
            committed.delete(first_of(1, q));
            held[q]--;
            words_held[q] -= queue_words(gone.bytes);
            if (test_case == "row14" && q == 1 && gone.bytes == 1518) row14_host_aged++;
            if (window_check && aged && gone.bytes > window_longest) long_aged++;
            if (test_case == "row14" && q == 0) check(0, "row14", "a PTP frame was dropped");
          end
        end
      end
      check(drop_event == (queue_drop != 0) ^ planted("drop_event"), "drop_event", "drop_event differs from the drops of this cycle");

      // DROPS THAT MUST HAPPEN
      // Within 3 cycles of a head passing its limit or becoming the head over it, and of the port going down.
      for (int q = 0; q < 3; q++) begin
        bit over;
        over = queue_head_valid[q] && age_known(q) && head_age(q) > age_limit[q] - (planted("age_wait") ? 500 : 0);
        if (over && !queue_drop[q] && !queue_start[q]) begin
          age_run[q]++;
          if (age_run[q] == 4) check(0, "age_wait", $sformatf("queue %0d head over its age limit for 4 cycles, age %0d", q, head_age(q)));
        end else age_run[q] = 0;
        if (queue_head_valid[q] && (!(port_up && tx_up) || planted("down_wait") && c % 1000 < 10) && !queue_drop[q]) begin
          down_run[q]++;
          if (down_run[q] == 4) check(0, "down_wait", $sformatf("queue %0d head kept for 4 cycles while the port was down", q));
        end else down_run[q] = 0;
      end

      // LIVENESS
      // A head that met the rule by the strict limit for 8 cycles in a row with nothing changing
      // must have been started by the cycle after.
      for (int q = 0; q < 3; q++) begin
        longint d;
        bit     met;
        d   = c - 1;
        met = decision_allowed(d) && d >= history[h(d)].t0 + 12 && !busy_h[h(d)] && !busy_h[h(d - 1)]
              && !start_pending && head_valid_h[h(d)][q] && head_valid_h[h(d - 1)][q]
              && age_known(q) && longint'(32'(now_base + 32'(d) - head_time_h[h(d)][q])) + 3 <= age_limit[q]
              && rule_met(d, int'(head_bytes_h[h(d)][q]), strict_limit(d) + (planted("live") ? 5 * 400 : 0));
        if (queue_start[2:0] != 0 && (queue_start & ((3'b010 << q) - 3'b001)) != 0) live_run[q] = 0;
        else if (met) begin
          live_run[q]++;
          if (live_run[q] > live_longest) live_longest = live_run[q];
          if (live_run[q] >= 8 && d - last_input_change >= 7) begin
            check(0, "live", $sformatf("queue %0d head of %0d bytes met the rule for 8 cycles and was not started",
                                       q, head_bytes_h[h(d)][q]));
            live_run[q] = 0;
          end
        end else live_run[q] = 0;
      end

      // BRIDGE SIDE
      transfer    = tx_valid && tx_ready;
      audio_taken = audio_valid && audio_ready;
      // The gate adds no register to the audio path.
      if (audio_taken)
        check(transfer && tx_word == (planted("audio_path") ? audio_word_previous : audio_word), "audio_path",
              "audio word taken without the bridge taking the same word in the same cycle");
      if (transfer && (audio_in_bridge || tx_word.sop && !start_pending))
        check(audio_taken, "audio_path", "the bridge took an audio word that audio_egress did not give in that cycle");
      if (audio_taken && audio_word.sop)
        check(!start_pending && !queue_in_progress && !discarding, "audio_wait",
              "an audio frame began while a queue frame was chosen or in progress");

      // An idle gate passes an offered audio first word in the same cycle.
      if (audio_valid && audio_word.sop && tx_up && !queue_in_progress && !start_pending && !audio_in_bridge && !discarding)
        check(tx_valid && tx_word == audio_word && audio_ready == tx_ready && !planted("audio_first"), "audio_first",
              "an idle gate did not pass the audio first word in its cycle");

      if (transfer) begin
        if (tx_word.sop) begin
          check(bridge_class < 0 || expect_sop, "frame", "first word inside a frame");
          expect_sop = 0;
          if (audio_taken) begin
            bridge_class    = 0;
            audio_in_bridge = 1;
            frame_start_units = (5 * (c + EGRESS_LATENCY) > busy_units) ? 5 * (c + EGRESS_LATENCY) : busy_units;
            audio_current.start_units = frame_start_units;
            if (audio_current.due != batch_begun) begin
              longint alone;
              alone = 5 * (audio_current.release_cycle + EGRESS_LATENCY);
              if (audio_line_end > alone) alone = audio_line_end;
              if (margin_check)
                check(frame_start_units == alone + (planted("batch") ? 5 : 0), "batch",
                      $sformatf("the batch of due tick %0d begins %0d units after its pulse, and without non-audio frames at %0d",
                                audio_current.due, frame_start_units - 5 * pulse_cycle_of[audio_current.due],
                                alone - 5 * pulse_cycle_of[audio_current.due]));
              batch_begun = audio_current.due;
            end
            frame_bytes = 0;
            check(out_frame_start && out_frame_class == 2'd0 && out_frame_meta == 16'd0, "out_frame",
                  "audio first word without out_frame_start, class 0 and meta 0");
          end else begin
            check(start_pending, "frame", "queue first word without a start");
            if (start_pending) begin
              counts.sent[started_frame.cls]++;
              bridge_class = started_frame.cls + 1;
              bridge_index = 0;
              start_pending = 0;
              frame_start_units = (5 * (c + EGRESS_LATENCY) > busy_units) ? 5 * (c + EGRESS_LATENCY) : busy_units;
              frame_bytes = 0;
              check(out_frame_start && int'(out_frame_class) == bridge_class
                    && out_frame_meta == started_frame.meta + (planted("meta") ? 16'd1 : 16'd0), "out_frame",
                    $sformatf("first word of a class %0d frame with out_frame_start %0d, class %0d, meta %h (expected %h)",
                              bridge_class, out_frame_start, out_frame_class, out_frame_meta, started_frame.meta));
            end
          end
        end else begin
          check(!out_frame_start, "out_frame", "out_frame_start without a first word");
          check(bridge_class >= 0 && !expect_sop, "frame", "word outside a frame");
        end
        if (bridge_class > 0) begin
          tx_word_t expected;
          expected = queue_frame_word(started_frame.id, started_frame.bytes, bridge_index);
          if (planted("data") && bridge_index == 3) expected.data ^= 32'h1;
          check(tx_word == expected, "data", $sformatf("word %0d of a class %0d frame differs", bridge_index, bridge_class));
          bridge_index++;
        end
        if (bridge_class >= 0) frame_bytes += word_bytes(tx_word);
        bridge_fifo.push_back('{bytes: word_bytes(tx_word), eop: tx_word.eop});
        if (tx_word.eop && bridge_class >= 0) begin
          busy_units = frame_start_units + 2 * (longint'(frame_bytes) + 24);
          if (bridge_class == 0) audio_line_end = busy_units;
          if (bridge_class == 0) audio_frame_done(c);
          else begin
            queue_in_progress = 0;
            queue_frame_end   = c;
          end
          bridge_class    = -1;
          audio_in_bridge = 0;
        end
      end else begin
        check(!out_frame_start, "out_frame", "out_frame_start without a transfer");
      end

      // QUEUE READS
      // The gate reads a started frame out, to the bridge or, after tx_up fell, to nowhere.
      for (int q = 0; q < 3; q++) begin
        if (queue_valid[q] && queue_ready[q]) begin
          queue_read_index[q]++;
          if (queue_word[q].eop) begin
            held[q]--;
            words_held[q] -= queue_read_index[q];
            if (discarding) begin
              discarding = 0;
              queue_in_progress = 0;
              start_pending = 0;
              queue_frame_end = c;
            end
          end
        end
      end
      if (discarding) check(c - discard_since < (planted("tx_reset") ? 2 : 420), "tx_reset", "a started queue frame was not read out after tx_up fell");

      // REMAINDER
      // Only frames whose first word comes in the pulse cycle or later wear it down. The strict
      // form leaves out the word of the pulse cycle itself and clears one cycle later.
      if (tick) audio_wears = 0;
      if (audio_taken && audio_word.sop) audio_wears = 1;
      if (planted("remainder")) audio_wears = 0;
      if (tick && wl_previous[0] != 0) late_pulses++;
      if (tick) begin
        rem_lenient = 5 * longint'(wl_previous[0]);
        rem_strict  = 5 * longint'(wl_previous[0]);
      end else begin
        if (c == t0 + 207) rem_lenient = 0;
        if (c == t0 + 208) rem_strict = 0;
      end
      if (audio_taken && audio_wears) begin
        longint fall;
        fall = 2 * word_bytes(audio_word) + (audio_word.sop ? 48 : 0);
        rem_lenient = (rem_lenient > fall) ? rem_lenient - fall : 0;
        if (!tick) rem_strict = (rem_strict > fall) ? rem_strict - fall : 0;
      end
      wl_previous = '{int'(gate_wire_cycles[0]), int'(gate_wire_cycles[1]), int'(gate_wire_cycles[2])};
      if (tick) begin
        t0 = c;
        if (hold_pulses > 0 && !tick_jump) hold_pulses--;
        if (tick_jump) hold_pulses = 2;
        pulses_seen++;
      end

      // PORT AND BRIDGE RESET
      if (!tx_up && tx_up_seen) begin
        bridge_fifo.delete();
        mac_active = 0;
        expect_sop = 1;
        if (bridge_class > 0 || start_pending) begin
          discards++;
          discarding    = 1;
          discard_since = c;
        end
        bridge_class = -1;
        if (audio_in_bridge) begin
          audio_in_bridge = 0;
          audio_cut++;
        end
      end
      if (!(port_up && tx_up)) last_port_down = c;
      if (!(port_up && tx_up) && port_down_since < 0) port_down_since = c;
      if (port_up && tx_up) port_down_since = -1;
      tx_up_seen = tx_up;

      // AUDIO MODEL AND MAC
      run_audio(c, audio_taken);
      run_mac();
      run_writers();
      run_ticks(c);
      drive_tx_ready(c);

      counts_snapshot(c);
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

  int reset_left     = 0;
  int reset_request  = 0;
  longint reset_release_cycle = 0;
  bit reset_released = 1;

  function automatic bit stated_case;
    return test_case == "stated" || test_case == "stated_121" || test_case == "stated_122";
  endfunction

  task automatic counts_started(input int q, input qframe_t frame, input longint c);
    int next_size;
    if (q == 0 && frame.head_since >= 0) begin
      if (c - frame.head_since > ptp_wait_max) ptp_wait_max = c - frame.head_since;
      ptp_sent++;
    end
    if (test_case == "row14" && q == 1) begin
      if (frame.bytes == 1518) row14_host_started++;
      else host_sent_small++;
    end
    if (q == 0 && pair_due.exists(frame.id)) begin
      check(media_count == longint'(pair_due[frame.id]) && !(planted("ptp_pair") && frame.id % 2 == 0), "ptp_pair",
            $sformatf("a 126-byte PTP frame of a pair queued at tick %0d started in the window of tick %0d",
                      pair_due[frame.id], media_count));
      pair_due.delete(frame.id);
      pair_second = pair_due.exists(frame.id + 1) ? frame.id + 1 : -1;
    end else if (q != 0 && pair_second >= 0 && pair_due.exists(pair_second) && media_count == longint'(pair_due[pair_second])) begin
      // A frame of another class that became the head while the first of the pair went out may take the
      // room of the second, so the pair says nothing about the window then.
      pair_due.delete(pair_second);
      pairs_exempt++;
    end

    // Windows: the batch that follows is the one due at the next tick.
    if (!window_check) return;
    next_size = batch_size.exists(media_count + 1) ? batch_size[media_count + 1] : -1;
    if (!window_starts.exists(next_size)) window_starts[next_size] = 0;
    window_starts[next_size]++;
    if (frame.bytes > window_longest) long_started++;
    if (frame.bytes == window_longest) longest_started++;
    if (q == 2 && frame.bytes <= window_longest) fitting_started++;
    check(frame.bytes <= window_longest - (planted("window") ? 200 : 0), "window",
          $sformatf("a class %0d frame of %0d bytes started, longer than the %0d bytes any window holds", q + 1,
                    frame.bytes, window_longest));
    if (stated_case()) begin
      check(next_size != 5, "window", $sformatf("a frame of %0d bytes started in the window before a 3 + 2 batch", frame.bytes));
      if (next_size == 4)
        check(frame.bytes <= 581, "window_22", $sformatf("a frame of %0d bytes started in the window before a 2 + 2 batch", frame.bytes));
      if (q == 1 && frame.bytes == 579) begin
        probe_started[0]++;
        check(next_size == 4 && !planted("window_22"), "window_22",
              $sformatf("the 579-byte host frame missed the window before a 2 + 2 batch and started before a batch of %0d", next_size));
      end
      if (q == 1 && frame.bytes == 582) probe_started[1]++;
    end
  endtask

  task automatic counts_snapshot(input longint c);
    snapshot[int'(c % 256)] = counts;
  endtask

  task automatic audio_frame_done(input longint c);
    longint last_byte;
    longint deadline;
    last_byte = frame_start_units + 2 * (8 + longint'(audio_current.bytes));
    deadline  = pulse_cycle_of.exists(audio_current.due) ? 5 * (pulse_cycle_of[audio_current.due] + DEADLINE_CYCLES) : INF;
    if (deadline - last_byte < min_margin_units) min_margin_units = deadline - last_byte;
    if (margin_check)
      check(deadline - last_byte >= 5 * longint'(egress_reserve) + 32 + (planted("margin") ? 1000 : 0), "margin",
            $sformatf("audio frame of due tick %0d: last payload byte %0d units before its deadline, reserve %0d cycles",
                      audio_current.due, deadline - last_byte, egress_reserve));
    audio_last_end = c;
  endtask

  // AUDIO EGRESS
  task automatic run_audio(input longint c, input bit taken);
    if (taken) begin
      if (audio_index == 0) begin
        audio_started++;
        if (remaining.exists(audio_current.due)) remaining[audio_current.due] -= audio_current.wire_cycles;
      end
      audio_index++;
      if (audio_index == audio_words(audio_current.bytes)) begin
        audio_active = 0;
        audio_gap    = (audio_gap_max > 0) ? $urandom_range(0, audio_gap_max) : 0;
      end
    end

    // A tx reset cuts the frame, a port down discards frames not begun.
    if (!tx_up && audio_active) begin
      if (audio_index == 0 && remaining.exists(audio_current.due)) remaining[audio_current.due] -= audio_current.wire_cycles;
      audio_active = 0;
    end
    if (!(port_up && tx_up)) begin
      if (audio_active && audio_index == 0) begin
        if (remaining.exists(audio_current.due)) remaining[audio_current.due] -= audio_current.wire_cycles;
        audio_active = 0;
      end
      while (audio_pending.size() != 0 && audio_pending[0].release_cycle <= c + 1) begin
        aframe_t gone;
        gone = audio_pending.pop_front();
        if (remaining.exists(gone.due)) remaining[gone.due] -= gone.wire_cycles;
      end
    end

    if (!audio_active) begin
      if (audio_gap > 0) audio_gap--;
      else if (port_up && tx_up && audio_pending.size() != 0 && audio_pending[0].release_cycle <= c + 1) begin
        audio_current = audio_pending.pop_front();
        audio_active  = 1;
        audio_index   = 0;
      end
    end

    audio_valid <= audio_active;
    if (audio_active) audio_word <= audio_frame_word(audio_current.id, audio_current.bytes, audio_index);
  endtask

  // TICKS
  // Pulses at floor(n × 3125 / 3) cycles from the origin. The look-ahead takes the new tick's
  // entries in the cycle after the pulse, or after three cycles of arbitrary values.
  task automatic run_ticks(input longint c);
    bit pulse_next;
    pulse_next = ticks_on && (c + 1 == next_tick);

    if (tick) begin
      // The pulse of media_count is this cycle.
      pulse_cycle_of[media_count] = c;
      release_batch(media_count, c);
      for (longint due = media_count - 64; due < media_count; due++) if (audio_bucket.exists(due)) release_batch(due, c);
      make_batch(media_count + 1);
      make_batch(media_count + 2);
    end

    tick      <= pulse_next;
    tick_jump <= 1'b0;
    if (pulse_next) begin
      tick_number++;
      next_tick = tick_origin + (tick_number * 3125) / 3;
      if (jump_at == tick_number - 1) begin
        media_count += jump_by;
        tick_jump <= 1'b1;
        jump_done = 1;
        make_batch(media_count);
      end else media_count++;
      make_batch(media_count);
      make_batch(media_count + 1);
    end

    // Look-ahead for the cycle after this one.
    if (lookahead_junk && (pulse_next || (c + 1 > t0 && c + 1 <= t0 + 3))) begin
      for (int k = 0; k < 3; k++) gate_wire_cycles[k] <= 16'($urandom_range(0, 3000));
    end else if (!pulse_next && ticks_on) begin
      for (int k = 0; k < 3; k++) gate_wire_cycles[k] <= 16'(entry(media_count + k));
    end
  endtask

  // TRANSMIT BRIDGE READY
  task automatic drive_tx_ready(input longint c);
    bit ready;
    case (bridge_mode)
      0:       ready = 1;
      1:       ready = bridge_fifo.size() < 31;
      default: ready = bridge_fifo.size() < 31 && $urandom_range(0, 5) != 0;
    endcase
    bridge_ready <= ready;
  endtask

  // REGISTER BUS
  // Accesses are run by the main loop, one at a time. Every access is answered in the cycle
  // after its request.
  typedef struct packed { bit write; logic [15:0] address; logic [31:0] data; } request_t;
  request_t    reg_requests[$];
  bit          reg_busy     = 0;
  longint      reg_request_cycle;
  bit          reg_done     = 0;
  logic [31:0] reg_result;
  longint      reg_result_cycle;

  task automatic run_register_bus(input longint c);
    if (reg_busy) begin
      if (c == reg_request_cycle) check(!reg_ready, "reg_timing", $sformatf("register %h answered in its request cycle", reg_addr));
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
      request = reg_requests.pop_front();
      reg_valid <= 1'b1;
      reg_write <= request.write;
      reg_addr  <= request.address;
      reg_wdata <= request.data;
      reg_busy  = 1;
      reg_request_cycle = c + 1;
    end
  endtask

  task automatic reg_collect(output logic [31:0] result, output longint request_cycle);
    while (!reg_done) @(posedge clk);
    reg_done      = 0;
    result        = reg_result;
    request_cycle = reg_result_cycle;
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
    if (offset <= 2) begin
      age_limit_old[offset] = age_limit[offset];
      age_limit[offset]     = longint'(data[23:0]);
      age_settled[offset]   = request_cycle + 4;
    end
  endtask

  // Counters against the model as it stood in the request cycle.
  task automatic check_counters(input string when);
    longint      q;
    for (int cls = 0; cls < 3; cls++) begin
      counts_t expected;
      logic [31:0] sent;
      logic [31:0] aged;
      logic [31:0] discarded;
      reg_read(8 + 4 * cls, sent, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(sent == 32'(expected.sent[cls] + (planted("counter") ? 1 : 0)), "counter",
            $sformatf("%s: SENT of class %0d reads %0d, expected %0d", when, cls + 1, sent, expected.sent[cls]));
      reg_read(9 + 4 * cls, aged, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(int'(aged) >= expected.aged[cls] && int'(aged) <= expected.aged[cls] + expected.ambiguous[cls], "counter",
            $sformatf("%s: AGED of class %0d reads %0d, expected %0d with %0d either way", when, cls + 1, aged,
                      expected.aged[cls], expected.ambiguous[cls]));
      reg_read(10 + 4 * cls, discarded, q);
      expected = snapshot[int'((q - 1) % 256)];
      check(int'(discarded) >= expected.discarded[cls] && int'(discarded) <= expected.discarded[cls] + expected.ambiguous[cls],
            "counter", $sformatf("%s: DISCARDED of class %0d reads %0d, expected %0d with %0d either way", when, cls + 1,
                                 discarded, expected.discarded[cls], expected.ambiguous[cls]));
    end
  endtask

  // CASES
  task automatic set_flows_stated;
    flows.delete();
    for (int i = 0; i < 16; i++) flows.push_back('{p: 6, c: 8, offset: (3 * i) / 8});
    for (int k = 0; k < 112; k++) flows.push_back('{p: 48, c: 4, offset: (3 * k) / 7});
  endtask

  task automatic set_flows_row14;
    flows.delete();
    for (int i = 0; i < 24; i++) flows.push_back('{p: 6, c: 8, offset: i / 4});
    for (int k = 0; k < 96; k++) flows.push_back('{p: 48, c: 4, offset: k / 2});
  endtask

  // Random flows on at most 70% of the line.
  task automatic set_flows_random;
    int packet_times[13] = '{6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48};
    real load;
    flows.delete();
    load = 0.0;
    while (1) begin
      flow_t flow;
      real   share;
      flow.p      = packet_times[$urandom_range(0, 12)];
      flow.c      = $urandom_range(1, 8);
      flow.offset = $urandom_range(0, flow.p - 1);
      share       = (78.0 + 3.0 * flow.p * flow.c) * 48000.0 / flow.p / 125.0e6;
      if (load + share > 0.7) break;
      load += share;
      flows.push_back(flow);
    end
  endtask

  task automatic start_ticks(input longint first_count);
    media_count = first_count - 1;
    tick_origin = cyc + 20;
    tick_number = 0;
    next_tick   = tick_origin;
    ticks_on    = 1;
  endtask

  task automatic reset_bench(input int cycles);
    reset_request = cycles + 1;
    while (reset_request != 0) @(posedge clk);
    ticks_on = 0;
    tick <= 1'b0;
    audio_pending.delete();
    to_write.delete();
    committed.delete();
    audio_bucket.delete();
    remaining.delete();
    audio_active = 0;
    for (int q = 0; q < 3; q++) begin
      writing[q] = 0;
      held[q] = 0;
      words_held[q] = 0;
      age_limit[q] = (q == 0) ? 50000 : 100000;
      age_settled[q] = 0;
      age_run[q] = 0;
      down_run[q] = 0;
      live_run[q] = 0;
    end
    wr_valid <= '0;
    wr_commit <= '0;
    start_pending = 0;
    queue_in_progress = 0;
    discarding = 0;
    bridge_class = -1;
    audio_in_bridge = 0;
    bridge_fifo.delete();
    mac_active = 0;
    busy_units = 0;
    audio_line_end = 0;
    batch_begun = -1;
    rem_lenient = 0;
    rem_strict = 0;
    audio_wears = 0;
    hold_pulses = 2;
    t0 = -1000000;
    for (int q = 0; q < 3; q++) begin
      counts.sent[q] = 0;
      counts.aged[q] = 0;
      counts.discarded[q] = 0;
      counts.ambiguous[q] = 0;
    end
    foreach (snapshot[i]) snapshot[i] = counts;
    expect_sop = 0;
    tx_up_seen = 1;
    port_down_since = -1;
    gate_wire_cycles <= '0;
    reg_busy = 0;
    reg_done = 0;
    reg_requests.delete();
    reg_requests.push_back('{write: 1'b0, address: 16'h0700, data: 32'd0});
    while (reset_left != 0) @(posedge clk);
    check_registers_after_reset();
  endtask

  // Random non-audio traffic: frames of 60 to 1518 bytes, short ones more often.
  task automatic random_frame(input int cls);
    int bytes;
    case ($urandom_range(0, 3))
      0:       bytes = $urandom_range(60, 64);
      1:       bytes = $urandom_range(60, 200);
      2:       bytes = $urandom_range(60, 1518);
      default: bytes = (cls == 2) ? 1518 : $urandom_range(60, 400);
    endcase
    queue_frame(cls, bytes, 16'($urandom));
  endtask

  task automatic keep_queues_fed(input int cycles, input int depth[3]);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      for (int q = 0; q < 3; q++) begin
        if (count_of(0, q) + count_of(1, q) < depth[q] && $urandom_range(0, 7) == 0) random_frame(q);
      end
    end
  endtask

  // Reset values and register behaviour.
  task automatic check_registers_after_reset;
    logic [31:0] value;
    longint      q;
    reg_collect(value, q);
    check(q == reset_release_cycle + (planted("reset_access") ? 1 : 0), "reset_access", "the first access after the reset was not in its first cycle");
    check(value == 32'd50000 + (planted("reg") ? 1 : 0), "reg", $sformatf("GATE_AGE_PTP reads %0d after reset", value));
    reg_read(1, value, q);
    check(value == 32'd100000, "reg", $sformatf("GATE_AGE_HOST reads %0d after reset", value));
    reg_read(2, value, q);
    check(value == 32'd100000, "reg", $sformatf("GATE_AGE_TRANSIT reads %0d after reset", value));
    for (int offset = 8; offset <= 18; offset++) begin
      reg_read(offset, value, q);
      check(value == 0, "reg", $sformatf("register %h reads %0d after reset", offset, value));
    end
    reg_read(3, value, q);
    check(value[0] == (port_up && tx_up) && value[1], "status",
          $sformatf("GATE_STATUS %h after reset, expected port_up and the hold", value));
    reg_read(4, value, q);
    check(value == 0, "reg", "an unlisted address reads non-zero");
  endtask

  task automatic check_status_hold_over;
    logic [31:0] value;
    longint      q;
    reg_read(3, value, q);
    check(!value[1] && value[0] && !value[2] && !planted("status"), "status", $sformatf("GATE_STATUS %h after the hold, expected port_up and no hold", value));
  endtask

  task automatic run_case;
    int depth[3];
    logic [31:0] value;
    longint q;

    case (test_case)
      // No audio: frames wait only for the line estimate and go in class order.
      "basic": begin
        bridge_mode = 2;
        reset_bench(5);
        start_ticks(5000);
        depth = '{3, 3, 4};
        keep_queues_fed(2500, depth);
        check_status_hold_over();
        depth = '{6, 8, 12};
        keep_queues_fed(60000, depth);
        check_counters("basic");
      end

      // Random flows, random reserve, random audio timing, arbitrary look-ahead around pulses.
      "audio_random": begin
        bridge_mode = 2;
        lookahead_junk = 1;
        audio_gap_max = 2;
        reset_bench(5);
        set_flows_random();
        start_ticks(7000);
        // The reserve changes at a falling edge, because Verilator lets an input changed right
        // after a rising edge reach the design at that same edge.
        for (int round = 0; round < 8; round++) begin
          @(negedge clk);
          egress_reserve <= 16'((round % 4 == 0) ? 25 : $urandom_range(0, 400));
          audio_delay = $urandom_range(4, 40);
          depth = '{4, 6, 10};
          keep_queues_fed(25000, depth);
          if (round % 3 == 2) set_flows_random();
        end
        check_counters("audio_random");
      end

      // The stated load at three reserves, each in another phase of the 1041 and 1042-cycle ticks
      // against the batches. Transit frames too long for any window wait for a short age limit,
      // and host frames of 579 and 582 bytes are queued behind every other 3 + 3 batch. The window
      // before a 2 + 2 batch holds 579 or 581 bytes by the tick phase, so 579 fits it in both.
      "stated", "stated_121", "stated_122": begin
        int     transit_sizes[5] = '{1518, 826, 827, 300, 826};
        int     transit_next;
        int     probe_next;
        longint count_seen;
        bridge_mode = 1;
        egress_reserve <= (test_case == "stated") ? 16'd25 : (test_case == "stated_121") ? 16'd121 : 16'd122;
        reset_bench(5);
        set_flows_stated();
        window_check   = 1;
        window_longest = 826;
        start_ticks((test_case == "stated") ? 6000 : (test_case == "stated_121") ? 6001 : 6002);
        margin_check = 1;
        reg_write_word(2, 32'd8000);
        transit_next = 0;
        probe_next   = 0;
        count_seen   = media_count;
        for (int cycle = 0; cycle < 66000; cycle++) begin
          @(posedge clk);
          if (count_of(0, 2) + count_of(1, 2) == 0 && !writing[2]) begin
            queue_frame(2, transit_sizes[transit_next % 5], 16'(transit_next));
            transit_next++;
          end
          if (media_count != count_seen) begin
            count_seen = media_count;
            if (batch_size.exists(media_count) && batch_size[media_count] == 6 && (media_count / 3) % 2 == 0
                && count_of(0, 1) + count_of(1, 1) == 0 && !writing[1]) begin
              queue_frame(1, 579 + 3 * (probe_next % 2), 16'(probe_next));
              probe_next++;
            end
          end
          if (bridge_class == 3 && bridge_index > 50 && !status_seen) begin
            reg_read(3, value, q);
            check(value[0] && !value[1] && value[2] && value[3] && value[5:4] == 2'd3, "status",
                  $sformatf("GATE_STATUS %h during a transit frame at the stated load", value));
            status_seen = 1;
          end
        end
        check(status_seen, "status", "no transit frame to read GATE_STATUS during");
        $display("%s: reserve %0d, starts before 3 + 3, 3 + 2, 2 + 2 batches %0d %0d %0d, frames of 826 bytes %0d, over 826 %0d (aged %0d), host frames of 579 and 582 bytes %0d %0d of %0d, smallest audio margin %0d units",
                 test_case, egress_reserve, window_starts.exists(6) ? window_starts[6] : 0,
                 window_starts.exists(5) ? window_starts[5] : 0, window_starts.exists(4) ? window_starts[4] : 0,
                 longest_started, long_started, long_aged, probe_started[0], probe_started[1], probe_next, min_margin_units);
        check(longest_started > 0, "window", "no 826-byte frame started in the window before a 3 + 3 batch");
        check(long_aged >= 4 && fitting_started >= 5, "window",
              $sformatf("%0d transit frames over 826 bytes aged, %0d shorter ones behind them started", long_aged, fitting_started));
        check(probe_started[0] > 0 && probe_started[1] > 0, "window_22",
              $sformatf("host frames of 579 and 582 bytes started %0d and %0d times", probe_started[0], probe_started[1]));
        check_counters(test_case);
      end

      // Review row 14: 4 + 2 frames due at every tick, so every window is 162.6 cycles and holds
      // 382 bytes. A full-size host frame waits for its age limit, PTP frames still go.
      "row14": begin
        longint count_seen;
        bridge_mode = 1;
        egress_reserve <= 16'd25;
        reset_bench(5);
        set_flows_row14();
        window_check   = 1;
        window_longest = 382;
        start_ticks(9000);
        margin_check = 1;
        queue_frame(2, 382, 16'h0001);
        queue_frame(2, 383, 16'h0002);
        repeat (3000) @(posedge clk);
        queue_frame(1, 1518, 16'h0155);
        count_seen = media_count;
        for (int cycle = 0; cycle < 112000; cycle++) begin
          @(posedge clk);
          if (media_count != count_seen) begin
            count_seen = media_count;
            // Two 126-byte frames queued while the batch goes out must both leave in the window after it.
            if (media_count % 2 == 0 && count_of(0, 0) + count_of(1, 0) == 0 && !writing[0]) begin
              pair_due[next_frame_id] = int'(media_count);
              queue_frame(0, 126, 16'(cycle));
              pair_due[next_frame_id] = int'(media_count);
              queue_frame(0, 126, 16'(cycle + 1));
            end
          end
          if (cycle % 1500 == 1300) queue_frame(0, 90, 16'(cycle));
          if (cycle == 50000) queue_frame(1, 64, 16'(cycle));
          if (cycle == 60000) queue_frame(1, 200, 16'(cycle));
        end
        $display("row14: full-size host started %0d, aged %0d, later host frames sent %0d, PTP sent %0d, pairs left unchecked %0d and shared with another class %0d, longest PTP wait at the head %0d cycles, frames of 382 bytes %0d, over 382 %0d, smallest audio margin %0d units",
                 row14_host_started, row14_host_aged, host_sent_small, ptp_sent, pair_due.num(), pairs_exempt, ptp_wait_max,
                 longest_started, long_started, min_margin_units);
        check(row14_host_started == (planted("row14") ? 1 : 0), "row14", "the full-size host frame was started");
        check(row14_host_aged == 1, "row14", "the full-size host frame was not dropped at its age limit");
        check(host_sent_small == 2, "row14", "the host frames behind the full-size one did not go");
        check(longest_started == 1, "window", "the 382-byte transit frame did not start");
        check(pair_due.num() <= 2, "ptp_pair", $sformatf("%0d frames of PTP pairs never started", pair_due.num()));
        check(ptp_sent >= 140 && ptp_wait_max <= 1062 - (planted("ptp_wait") ? 1000 : 0), "ptp_wait",
              $sformatf("PTP frames sent %0d, longest wait at the head %0d cycles", ptp_sent, ptp_wait_max));
        reg_read(13, value, q);
        check(value == 1, "row14", $sformatf("HOST_AGED reads %0d", value));
        check_counters("row14");
      end

      // Batches on even ticks released late in their tick with gaps between frames, so that the next
      // pulse finds frames still to start and the tick after it has none due. Every frame is a whole
      // number of cycles on the wire, so the late frames wear the remainder down to zero.
      "late": begin
        bridge_mode = 2;
        audio_gap_max = 20;
        reset_bench(5);
        flows.delete();
        for (int i = 0; i < 18; i++) flows.push_back('{p: 6, c: 4, offset: 2 * (i % 3)});
        for (int i = 0; i < 5; i++) flows.push_back('{p: 48, c: 3, offset: 10 * i});
        start_ticks(21000);
        for (int round = 0; round < 8; round++) begin
          audio_delay = $urandom_range(820, 940);
          depth = '{4, 6, 10};
          keep_queues_fed(8000, depth);
        end
        $display("late: %0d pulses found audio of the tick before still to start", late_pulses);
        check(late_pulses >= 20, "late", $sformatf("only %0d pulses found audio still to start", late_pulses));
        check_counters("late");
      end

      // Age limits set low, heads held back by the audio load and by each other.
      "age": begin
        bridge_mode = 1;
        reset_bench(5);
        set_flows_stated();
        start_ticks(11000);
        repeat (100) @(posedge clk);
        reg_write_word(0, 32'd900);
        reg_write_word(1, 32'd1500);
        reg_write_word(2, 32'd2500);
        reg_read(0, value, q);
        check(value == 900, "reg", "GATE_AGE_PTP does not read back");
        depth = '{10, 20, 40};
        keep_queues_fed(60000, depth);
        check_counters("age");
      end

      // Link loss with the bridge running, then bridge resets, in mid-traffic.
      "link": begin
        bridge_mode = 1;
        reset_bench(5);
        set_flows_stated();
        start_ticks(13000);
        depth = '{4, 6, 10};
        keep_queues_fed(5000, depth);
        for (int round = 0; round < 12; round++) begin
          keep_queues_fed($urandom_range(1000, 3000), depth);
          if (round % 2 == 0) begin
            port_up <= 1'b0;
            keep_queues_fed($urandom_range(5, 400), depth);
            port_up <= 1'b1;
          end else begin
            if (round % 4 == 1) wait_word_of_queue_frame();
            else wait_word_of_audio_frame();
            tx_up <= 1'b0;
            port_up <= 1'b0;
            keep_queues_fed($urandom_range(5, 200), depth);
            tx_up <= 1'b1;
            port_up <= 1'b1;
          end
          reg_read(3, value, q);
        end
        keep_queues_fed(4000, depth);
        check(audio_cut >= 2 && discards >= 2, "link", $sformatf("bridge resets cut %0d audio and %0d queue frames", audio_cut, discards));
        check_counters("link");
      end

      // Jumps of the media count, forward and back.
      "jump": begin
        bridge_mode = 1;
        reset_bench(5);
        flows.delete();
        for (int i = 0; i < 6; i++) flows.push_back('{p: 6, c: 8, offset: i});
        for (int i = 0; i < 12; i++) flows.push_back('{p: 48, c: 4, offset: 4 * i});
        start_ticks(15000);
        depth = '{4, 6, 10};
        keep_queues_fed(6000, depth);
        for (int round = 0; round < 6; round++) begin
          jump_at = tick_number + 2;
          jump_by = (round % 2 == 0) ? 100 : -50;
          jump_done = 0;
          while (!jump_done) keep_queues_fed(1, depth);
          keep_queues_fed(1000, depth);
          reg_read(3, value, q);
          check(value[1], "status", $sformatf("GATE_STATUS %h does not show the hold after a jump", value));
          keep_queues_fed(4000, depth);
        end
        check_counters("jump");
      end

      // Core reset in mid-traffic, and an access in the first cycle after it.
      "reset": begin
        bridge_mode = 1;
        reset_bench(5);
        set_flows_stated();
        start_ticks(17000);
        depth = '{4, 6, 10};
        keep_queues_fed(8000, depth);
        for (int round = 0; round < 4; round++) begin
          wait_word_of_queue_frame();
          reset_bench($urandom_range(1, 6));
          start_ticks(17000 + 100 * round);
          keep_queues_fed(6000, depth);
          check_counters("reset");
        end
      end

      // The cycle count wraps while frames wait and age.
      "wrap": begin
        bridge_mode = 2;
        now_base = 32'hFFFF_FFFF - 32'(cyc) - 32'd30000;
        reset_bench(5);
        set_flows_stated();
        start_ticks(19000);
        repeat (50) @(posedge clk);
        reg_write_word(0, 32'd2000);
        reg_write_word(1, 32'd4000);
        reg_write_word(2, 32'd6000);
        depth = '{6, 12, 20};
        keep_queues_fed(60000, depth);
        check_counters("wrap");
      end

      default: check(0, "case", $sformatf("unknown case %s", test_case));
    endcase
  endtask

  task automatic wait_word_of_audio_frame;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (audio_in_bridge && audio_index > 10) break;
    end
  endtask

  task automatic wait_word_of_queue_frame;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (bridge_class > 0 && bridge_index > 4) break;
    end
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("case=%s", test_case)) test_case = "basic";
    run_case();
    repeat (20) @(posedge clk);
    foreach (fail_count[name]) $display("check %s failed %0d times", name, fail_count[name]);
    $display("%s: frames sent by class %0d %0d %0d, dropped aged %0d %0d %0d, discarded %0d %0d %0d",
             test_case, counts.sent[0], counts.sent[1], counts.sent[2], counts.aged[0], counts.aged[1], counts.aged[2],
             counts.discarded[0], counts.discarded[1], counts.discarded[2]);
    $display("%s: %0d audio frames, %0d cut, %0d queue frames thrown away at a bridge reset, %0d starts under a limit, %0d of them within 10 cycles of it, longest run of a head meeting the rule unstarted %0d cycles",
             test_case, audio_started, audio_cut, discards, limited_starts, tight_starts, live_longest);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
