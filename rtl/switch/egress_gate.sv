// Egress gate of one port: audio first, then PTP, host and the two transit classes, each where it fits ahead of the audio due.
module egress_gate
  import aoip_pkg::*;
#(
  parameter int META_BITS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [31:0]                    now,

  // AUDIO EGRESS
  input  logic                           audio_valid,
  output logic                           audio_ready,
  input  tx_word_t                       audio_word,

  // QUEUES: 0 PTP, 1 HOST, 2 TRANSIT HIGH, 3 TRANSIT LOW
  input  logic [3:0]                     queue_head_valid,
  input  logic [3:0][10:0]               queue_head_bytes,
  input  logic [3:0][META_BITS-1:0]      queue_head_meta,
  input  logic [3:0][31:0]               queue_head_time,
  output logic [3:0]                     queue_start,
  output logic [3:0]                     queue_drop,
  input  logic [3:0]                     queue_valid,
  output logic [3:0]                     queue_ready,
  input  tx_word_t [3:0]                 queue_word,

  // TRANSMIT BRIDGE
  output logic                           tx_valid,
  input  logic                           tx_ready,
  output tx_word_t                       tx_word,
  input  logic                           tx_up,
  input  logic                           port_up,

  // SCHEDULER AND TIMEBASE
  input  logic [3:0][15:0]               gate_wire_cycles,
  input  logic                           gate_hold,
  input  logic                           tick,
  input  logic                           tick_jump,
  input  logic [15:0]                    egress_reserve,

  // REGISTER BUS
  input  logic                           reg_valid,
  input  logic                           reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                    reg_addr,      // the fan-out decodes the upper bits
  input  logic [31:0]                    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           reg_ready,
  output logic [31:0]                    reg_rdata,

  // TRACE, TIMESTAMPS AND EVENTS
  output logic                           out_frame_start,
  output logic [1:0]                     out_frame_class,
  output logic [META_BITS-1:0]           out_frame_meta,
  output logic [9:0]                     out_line_delay,
  output logic [3:0]                     drop_valid,
  output logic [3:0][META_BITS-1:0]      drop_meta,
  output logic                           drop_event
);

  // All line arithmetic is in units of 4 ns: a byte is 2, a core cycle 5.
  localparam int LATENCY_UNITS  = 5 * EGRESS_LATENCY;
  localparam int START_UNITS    = 5 * (EGRESS_LATENCY + 4);   // decision to first word, then the pipeline
  localparam int OVERHEAD_UNITS = 2 * 24;                     // preamble, SFD, FCS, gap
  localparam int DELAY_LIMIT    = 1023;
  localparam int TICK_SETTLE    = 12;
  localparam int LATE_CLEAR     = DEADLINE_CYCLES - 1042;     // frames of the previous tick are past their deadline
  localparam int HEAD_LIMIT_RESET = 25_000;
  localparam int QUEUES           = 4;
  localparam int BLOCK_TICKS      = 6;                        // pulses at the head before a head blocks the later classes

  // Whole cycles from a pulse to the k-th one after it at 100 ppm, floor(1041.5625 k)
  localparam int TICK_SIXTEENTHS   = 16665;
  localparam int EARLIEST_READABLE = 41;                      // last sample readable before its pulse, at the earliest
  localparam int FIRST_BUILD       = 11;                      // one read, checksum and header of a one-channel frame

  // Every term is kept FOLD cycles low, so that five times a term plus 2 is
  // the room in units with the frame's overhead already taken off.
  localparam int FOLD = 10;
  localparam int DEADLINE_1 = DEADLINE_CYCLES + TICK_SIXTEENTHS / 16 - FOLD;
  localparam int DEADLINE_2 = DEADLINE_CYCLES + 2 * TICK_SIXTEENTHS / 16 - FOLD;
  localparam int DEADLINE_3 = DEADLINE_CYCLES + 3 * TICK_SIXTEENTHS / 16 - FOLD;
  localparam int HORIZON    = 4 * TICK_SIXTEENTHS / 16 - EARLIEST_READABLE + FIRST_BUILD + EGRESS_LATENCY - FOLD;

  // Countdown values in the cycle after a pulse. The deadline terms are read
  // 5 cycles before the decision they serve and the horizon 4 cycles before.
  localparam logic [3:0][19:0] COUNTDOWN_START = {
    20'(HORIZON - 5),
    20'(DEADLINE_3 - 6),
    20'(DEADLINE_2 - 6),
    20'(DEADLINE_1 - 6)
  };

  typedef enum logic [1:0] {
    IDLE,
    AUDIO,
    QUEUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] current;                  // queue being sent or drained
  logic       first_taken;              // the bridge took the queue frame's first word
  logic       queue_pass;
  logic       give_up;

  // WORD PATH
  logic       pass_audio;
  logic       taken;
  logic [3:0] word_units;

  assign pass_audio = (state == AUDIO) || (state == IDLE && audio_valid && audio_word.sop);
  assign queue_pass = first_taken || (port_up && tx_up);
  assign give_up    = state == QUEUE && !queue_pass;

  always_comb begin
    tx_valid = 1'b0;
    tx_word  = audio_word;
    if (pass_audio) begin
      tx_valid = audio_valid;
    end else if (state == QUEUE) begin
      tx_valid = queue_valid[current] && queue_pass;
      tx_word  = queue_word[current];
    end
  end

  assign audio_ready = pass_audio && tx_ready;
  assign taken       = tx_valid && tx_ready;

  for (genvar q = 0; q < QUEUES; q++) begin : g_ready
    assign queue_ready[q] = current == 2'(q) && ((state == QUEUE && tx_ready && queue_pass) || state == DRAIN);
  end

  always_comb begin
    if (tx_word.sop)      word_units = 4'(2 * (4 - int'(tx_word.lane)));
    else if (tx_word.eop) word_units = 4'(2 * (int'(tx_word.lane) + 1));
    else                  word_units = 4'd8;
  end

  // LINE ESTIMATE
  // busy is how far ahead of now the line is taken, so it never wraps.
  logic [15:0] busy;
  logic [15:0] busy_floor;              // max(busy, START_UNITS)
  logic [16:0] busy_next;
  logic [15:0] line_delay;

  // taken comes late, through the bridge's ready and the egress, so the
  // three outcomes are formed from registers and taken only selects.
  logic [16:0] busy_if_first;
  logic [16:0] busy_if_word;
  logic [16:0] busy_if_idle;

  always_comb begin
    busy_if_first = 17'((busy > 16'(LATENCY_UNITS)) ? busy : 16'(LATENCY_UNITS)) + 17'(OVERHEAD_UNITS) + 17'(word_units) - 17'd5;
    busy_if_word  = (17'(busy) + 17'(word_units) > 17'd5) ? 17'(busy) + 17'(word_units) - 17'd5 : 17'd0;
    busy_if_idle  = (busy > 16'd5) ? 17'(busy - 16'd5) : 17'd0;
    if (taken && tx_word.sop) busy_next = busy_if_first;
    else if (taken)           busy_next = busy_if_word;
    else                      busy_next = busy_if_idle;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= '0;
      busy_floor <= 16'(START_UNITS);
    end else begin
      busy       <= busy_next[16] ? 16'hFFFF : busy_next[15:0];
      busy_floor <= (busy_next > 17'(START_UNITS)) ? (busy_next[16] ? 16'hFFFF : busy_next[15:0]) : 16'(START_UNITS);
    end
  end

  // The bridge and the MAC bound the delay below 512 units, so the clamp never acts.
  assign line_delay     = (busy > 16'(LATENCY_UNITS)) ? busy - 16'(LATENCY_UNITS) : 16'd0;
  assign out_line_delay = (line_delay > 16'(DELAY_LIMIT)) ? 10'(DELAY_LIMIT) : line_delay[9:0];

  // TICK STATE
  logic [15:0] since;                   // cycles since the last pulse, saturating
  logic [1:0]  hold_ticks;
  logic        settled;
  logic        hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since      <= '1;
      hold_ticks <= 2'd2;
    end else begin
      if (tick)              since <= 16'd1;
      else if (since != '1)  since <= since + 16'd1;

      if (tick && tick_jump)              hold_ticks <= 2'd2;
      else if (tick && hold_ticks != '0)  hold_ticks <= hold_ticks - 2'd1;
    end
  end

  assign settled = !tick && since >= 16'(TICK_SETTLE);
  assign hold    = hold_ticks != '0;

  // LATE REMAINDER
  // Entry 0 of the look-ahead as it stood before the pulse holds the frames
  // of the previous due tick that have not started. Audio words then wear it
  // down, and it is cleared once those frames are past their deadline.
  // Words of a frame that began before the pulse are not in the entry, so
  // they must not wear it down, or the remainder runs out while frames it
  // stands for still wait.
  logic [3:0][15:0]  wire_ahead;
  logic [19:0]       late;
  logic              late_frame;        // the audio frame on the line began at or after the pulse
  logic              late_word;
  logic [19:0]       late_loaded;

  assign late_word   = taken && pass_audio && (tx_word.sop || (late_frame && !tick));
  assign late_loaded = 20'({wire_ahead[0], 2'b00}) + 20'(wire_ahead[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                  late_frame <= 1'b0;
    else if (taken && pass_audio && tx_word.sop) late_frame <= 1'b1;
    else if (tick)                               late_frame <= 1'b0;
  end

  // As for busy, the worn-down values are formed without taken, which only
  // selects between them.
  logic [5:0]  word_charge;
  logic [19:0] late_base;
  logic [19:0] late_worn;

  assign word_charge = 6'(word_units) + (tx_word.sop ? 6'(OVERHEAD_UNITS) : 6'd0);
  assign late_base   = tick ? late_loaded : late;
  assign late_worn   = (late_base > 20'(word_charge)) ? late_base - 20'(word_charge) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else if (!tick && since >= 16'(LATE_CLEAR - 1)) begin
      late <= '0;
    end else begin
      late <= late_word ? late_worn : late_base;
    end
  end

  // LINE LIMIT PIPELINE
  // The look-ahead and the reserve are registered in cycle c - 6 for the
  // decision in cycle c, and the head's length joins in c - 1, so the
  // decision itself is one compare. Between pulses the look-ahead only
  // falls, so the older values give an earlier limit. Each term's distance
  // from the pulse is counted down beside the pipeline rather than added in it.
  logic [15:0]               reserve;
  logic signed [19:0]        countdown [4]; // deadline terms 1 to 3 and the horizon
  logic [2:0][17:0]          sum;           // w[1], w[1] + w[2], w[1] + w[2] + w[3]
  logic signed [19:0]        less_reserve [3];
  logic [3:0]                present_a;     // [3] the horizon, present whenever the limit is
  logic signed [19:0]        term [4];
  logic [3:0]                present_b;
  logic [3:0][3:0]           not_above;     // [i][j]: term i <= term j, for i < j
  logic [3:0]                chosen;
  logic signed [19:0]        nearest_next;
  logic signed [19:0]        nearest;       // (L - c) - FOLD
  logic                      limit_c;
  logic signed [23:0]        limit_units;   // 5 (L - c) - OVERHEAD_UNITS
  logic                      limit_d;
  logic signed [23:0]        room [QUEUES]; // 5 (L - c) - 2 (B + 24) for each head
  logic                      limit_on;
  logic                      due_started;   // every audio frame due by the current tick has started

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_ahead  <= '0;
      present_a   <= '0;
      present_b   <= '0;
      limit_c     <= 1'b0;
      limit_d     <= 1'b0;
      limit_on    <= 1'b0;
      due_started <= 1'b0;
    end else begin
      wire_ahead  <= gate_wire_cycles;
      present_a   <= {wire_ahead[3:1] != '0, wire_ahead[3] != '0, wire_ahead[2] != '0, wire_ahead[1] != '0};
      present_b   <= present_a;
      limit_c     <= present_b[3];
      limit_d     <= limit_c;
      limit_on    <= limit_d;
      due_started <= wire_ahead[0] == '0 && late == '0;
    end
  end

  always_ff @(posedge clk) begin
    reserve <= egress_reserve;
    for (int k = 0; k < 4; k++) begin
      if (tick)              countdown[k] <= COUNTDOWN_START[k];
      else if (since != '1)  countdown[k] <= countdown[k] - 20'sd1;
    end

    sum[0] <= 18'(wire_ahead[1]);
    sum[1] <= 18'(wire_ahead[1]) + 18'(wire_ahead[2]);
    sum[2] <= 18'(wire_ahead[1]) + 18'(wire_ahead[2]) + 18'(wire_ahead[3]);
    for (int k = 0; k < 3; k++) less_reserve[k] <= countdown[k] - $signed({4'd0, reserve});

    for (int k = 0; k < 3; k++) term[k] <= less_reserve[k] - $signed({2'd0, sum[k]});
    term[3] <= countdown[3] - $signed({2'd0, sum[2]});

    nearest     <= nearest_next;
    limit_units <= 24'($signed({nearest, 2'b10})) + 24'(nearest);

    for (int q = 0; q < QUEUES; q++) room[q] <= limit_units - $signed({12'd0, queue_head_bytes[q], 1'b0});
  end

  // Smallest present term from all six comparisons at once, the lower index on a tie
  always_comb begin
    not_above = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) not_above[i][j] = term[i] <= term[j];
    end
    nearest_next = '0;
    for (int i = 0; i < 4; i++) begin
      chosen[i] = present_b[i];
      for (int j = 0; j < 4; j++) begin
        if (j > i && present_b[j] && !not_above[i][j]) chosen[i] = 1'b0;
        if (j < i && present_b[j] && not_above[j][i])  chosen[i] = 1'b0;
      end
      nearest_next = nearest_next | (term[i] & {20{chosen[i]}});
    end
  end

  // HEADS
  // The gate judges each head as it stood in the cycle before. A sample is
  // void when it was taken in the cycle of a decision on that queue or of
  // the resulting strobe, or while the queue's own frame was in progress,
  // because the queue shows the next head only from the cycle after the
  // strobe or the last word. A void sample is not an empty queue: it holds
  // back the later classes for that cycle (passed_over), so no later class
  // passes a head that is about to be shown.
  logic [QUEUES-1:0][23:0]          age_limit;
  logic [QUEUES-1:0][23:0]          head_limit;
  logic [QUEUES-1:0]                head_valid;
  logic [QUEUES-2:0]                head_void;     // the sample in head_valid was void
  logic [QUEUES-1:0]                void_now;
  logic [QUEUES-1:0]                head_old;
  logic [QUEUES-1:0][24:0]          head_cycles;   // cycles since the head began, saturating
  logic [QUEUES-1:0]                head_over;     // longer at the head than its head limit
  logic [QUEUES-1:0]                head_met;      // met the rule in a decision cycle since it began
  logic [QUEUES-1:0]                head_begins;   // a new head begins in the next cycle
  logic [QUEUES-1:0]                unfit;
  logic [QUEUES-1:0][META_BITS-1:0] head_meta;
  logic                             port_up_seen;
  logic [QUEUES-1:0]                start_now;
  logic [QUEUES-1:0]                drop_now;
  logic [QUEUES-1:0]                met_now;

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic [31:0] age;

    assign age            = now - queue_head_time[q];
    assign head_begins[q] = queue_start[q] || queue_drop[q] || !queue_head_valid[q];
    assign void_now[q]    = start_now[q] || drop_now[q] || queue_start[q] || queue_drop[q]
                         || (state inside {QUEUE, DRAIN} && current == 2'(q));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[q]  <= 1'b0;
        head_cycles[q] <= '0;
        head_over[q]   <= 1'b0;
        head_met[q]    <= 1'b0;
      end else begin
        head_valid[q] <= queue_head_valid[q] && !void_now[q];
        if (head_begins[q]) begin
          head_cycles[q] <= '0;
          head_over[q]   <= 1'b0;
          head_met[q]    <= 1'b0;
        end else begin
          if (head_cycles[q] != '1) head_cycles[q] <= head_cycles[q] + 25'd1;
          head_over[q] <= head_limit[q] != '0 && head_cycles[q] >= 25'(head_limit[q]);
          head_met[q]  <= head_met[q] || met_now[q];
        end
      end
    end

    // Over the limit in the next cycle, in which the age is one more
    always_ff @(posedge clk) begin
      head_old[q]  <= age_limit[q] != '0 && (age[31:24] != '0 || age[23:0] >= age_limit[q]);
      head_meta[q] <= queue_head_meta[q];
    end

    assign unfit[q] = head_over[q] && !head_met[q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) port_up_seen <= 1'b0;
    else        port_up_seen <= port_up && tx_up;
  end

  // BLOCKING HEADS
  // Pulses are counted from the same cycle h as the head limit. The low-class
  // transit queue has no later class, so it gets no count.
  logic [QUEUES-2:0][2:0] head_ticks;   // saturating at BLOCK_TICKS
  logic [QUEUES-2:0]      blocks;       // the later classes wait for this head

  for (genvar q = 0; q < QUEUES - 1; q++) begin : g_block
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) head_void[q] <= 1'b0;
      else        head_void[q] <= void_now[q];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)                                        head_ticks[q] <= '0;
      else if (head_begins[q])                           head_ticks[q] <= '0;
      else if (tick && head_ticks[q] != 3'(BLOCK_TICKS)) head_ticks[q] <= head_ticks[q] + 3'd1;
    end

    assign blocks[q] = head_valid[q] && head_ticks[q] == 3'(BLOCK_TICKS);
  end

  // DECISION
  // Nothing starts while audio of the current due tick or the one before
  // waits. A head seen while the port was down is being dropped, so a
  // decision also needs the port up in the cycle before.
  logic              may_start;
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-2:0] passed_over;   // neither starts nor holds back the later classes

  assign may_start = state == IDLE && !(audio_valid && audio_word.sop) && settled && !hold && !gate_hold
                  && due_started && port_up && tx_up && port_up_seen;

  for (genvar q = 0; q < QUEUES; q++) begin : g_fit
    assign eligible[q] = head_valid[q] && !head_old[q] && !unfit[q]
                      && (!limit_on || $signed({8'd0, busy_floor}) <= room[q]);
    assign met_now[q]  = may_start && eligible[q];
    assign drop_now[q] = head_valid[q] && (head_old[q] || unfit[q] || !port_up_seen);
  end

  // A head being dropped holds back the later classes too, since the frame
  // behind it is shown only after the drop.
  assign passed_over = ~eligible[QUEUES-2:0] & ~blocks & ~head_void & ~drop_now[QUEUES-2:0];

  // A head held back by a blocking one still sets its met flag where it fits,
  // so it is not dropped as unfit while it waits.
  always_comb begin
    start_now = '0;
    if (may_start) begin
      start_now[0] = eligible[0];
      start_now[1] = eligible[1] && passed_over[0];
      start_now[2] = eligible[2] && passed_over[0] && passed_over[1];
      start_now[3] = eligible[3] && passed_over[0] && passed_over[1] && passed_over[2];
    end
  end

  // SEQUENCE
  // A chosen frame that meets the port down before its first word is taken
  // is read out to nowhere, as is the rest of a started one when the bridge
  // is reset.
  logic [1:0]           frame_class;
  logic                 frame_high;     // the frame is from the high-class transit queue
  logic [META_BITS-1:0] frame_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      current     <= '0;
      frame_class <= '0;
      frame_high  <= 1'b0;
      first_taken <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (taken && pass_audio) begin
            state       <= AUDIO;
            frame_class <= 2'd0;
            frame_high  <= 1'b0;
          end else if (start_now != '0) begin
            state       <= QUEUE;
            current     <= start_now[0] ? 2'd0 : (start_now[1] ? 2'd1 : (start_now[2] ? 2'd2 : 2'd3));
            frame_class <= start_now[0] ? 2'd1 : (start_now[1] ? 2'd2 : 2'd3);
            frame_high  <= start_now[2];
            first_taken <= 1'b0;
          end
        end
        AUDIO: begin
          if (!tx_up || (taken && tx_word.eop)) state <= IDLE;
        end
        QUEUE: begin
          if (give_up || !tx_up)          state <= DRAIN;
          else if (taken && tx_word.eop)  state <= IDLE;
          if (taken)                      first_taken <= 1'b1;
        end
        DRAIN: begin
          if (queue_valid[current] && queue_word[current].eop) state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_now != '0) begin
      frame_meta <= start_now[0] ? head_meta[0] : (start_now[1] ? head_meta[1] : (start_now[2] ? head_meta[2] : head_meta[3]));
    end
  end

  // QUEUE STROBES
  logic [QUEUES-1:0]                dropped_down;
  logic [QUEUES-1:0]                dropped_old;
  logic [QUEUES-1:0]                given_up;
  logic [QUEUES-1:0][META_BITS-1:0] dropped_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_start  <= '0;
      queue_drop   <= '0;
      dropped_down <= '0;
      dropped_old  <= '0;
    end else begin
      queue_start  <= start_now;
      queue_drop   <= drop_now;
      dropped_down <= drop_now & {QUEUES{!port_up_seen}};
      dropped_old  <= drop_now & head_old & {QUEUES{port_up_seen}};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (drop_now[q]) dropped_meta[q] <= head_meta[q];
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_drop
    assign given_up[q]   = give_up && current == 2'(q);
    assign drop_valid[q] = queue_drop[q] || given_up[q];
    assign drop_meta[q]  = given_up[q] ? frame_meta : dropped_meta[q];
  end

  logic drop_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) drop_strobe <= 1'b0;
    else        drop_strobe <= |drop_now;
  end

  assign drop_event = drop_strobe || give_up;

  // TRACE AND TIMESTAMP OUTPUTS
  assign out_frame_start = taken && tx_word.sop;
  assign out_frame_class = (state == QUEUE) ? frame_class : 2'd0;
  assign out_frame_meta  = (state == QUEUE) ? frame_meta : '0;

  // COUNTERS
  logic [QUEUES-1:0][31:0] sent;
  logic [QUEUES-1:0][31:0] aged;
  logic [QUEUES-1:0][31:0] discarded;
  logic [QUEUES-1:0][31:0] unfit_count;
  logic [31:0]             block_count;
  logic [QUEUES-2:0]       blocked_before;
  logic [QUEUES-2:0]       block_begins;
  logic                    blocking;

  assign block_begins = blocks & ~blocked_before;
  assign blocking     = blocks != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent           <= '0;
      aged           <= '0;
      discarded      <= '0;
      unfit_count    <= '0;
      block_count    <= '0;
      blocked_before <= '0;
    end else begin
      blocked_before <= blocks;
      block_count    <= block_count + 32'($countones(block_begins));
      for (int q = 0; q < QUEUES; q++) begin
        if (out_frame_start && state == QUEUE && current == 2'(q)) sent[q] <= sent[q] + 32'd1;
        if (queue_drop[q] && dropped_old[q])                      aged[q] <= aged[q] + 32'd1;
        if ((queue_drop[q] && dropped_down[q]) || given_up[q])    discarded[q] <= discarded[q] + 32'd1;
        if (queue_drop[q] && !dropped_down[q] && !dropped_old[q]) unfit_count[q] <= unfit_count[q] + 32'd1;
      end
    end
  end

  // REGISTERS
  logic access;

  assign access = reg_valid && !reg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit[0]  <= 24'd50_000;
      age_limit[1]  <= 24'd100_000;
      age_limit[2]  <= 24'd100_000;
      age_limit[3]  <= 24'd100_000;
      head_limit    <= {QUEUES{24'(HEAD_LIMIT_RESET)}};
      reg_ready     <= 1'b0;
    end else begin
      reg_ready <= access;
      if (access && reg_write) begin
        unique case (reg_addr[5:0])
          6'h00:   age_limit[0]  <= reg_wdata[23:0];
          6'h01:   age_limit[1]  <= reg_wdata[23:0];
          6'h02:   age_limit[3]  <= reg_wdata[23:0];
          6'h07:   age_limit[2]  <= reg_wdata[23:0];
          6'h04:   head_limit[0] <= reg_wdata[23:0];
          6'h05:   head_limit[1] <= reg_wdata[23:0];
          6'h06:   head_limit[3] <= reg_wdata[23:0];
          6'h18:   head_limit[2] <= reg_wdata[23:0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      unique case (reg_addr[5:0])
        6'h00:   reg_rdata <= {8'd0, age_limit[0]};
        6'h01:   reg_rdata <= {8'd0, age_limit[1]};
        6'h02:   reg_rdata <= {8'd0, age_limit[3]};
        6'h03:   reg_rdata <= {24'd0, frame_high, blocking, frame_class, state != IDLE, limit_on, hold || gate_hold, port_up && tx_up};
        6'h04:   reg_rdata <= {8'd0, head_limit[0]};
        6'h05:   reg_rdata <= {8'd0, head_limit[1]};
        6'h06:   reg_rdata <= {8'd0, head_limit[3]};
        6'h07:   reg_rdata <= {8'd0, age_limit[2]};
        6'h08:   reg_rdata <= sent[0];
        6'h09:   reg_rdata <= aged[0];
        6'h0A:   reg_rdata <= discarded[0];
        6'h0B:   reg_rdata <= unfit_count[0];
        6'h0C:   reg_rdata <= sent[1];
        6'h0D:   reg_rdata <= aged[1];
        6'h0E:   reg_rdata <= discarded[1];
        6'h0F:   reg_rdata <= unfit_count[1];
        6'h10:   reg_rdata <= sent[3];
        6'h11:   reg_rdata <= aged[3];
        6'h12:   reg_rdata <= discarded[3];
        6'h13:   reg_rdata <= unfit_count[3];
        6'h14:   reg_rdata <= sent[2];
        6'h15:   reg_rdata <= aged[2];
        6'h16:   reg_rdata <= discarded[2];
        6'h17:   reg_rdata <= unfit_count[2];
        6'h18:   reg_rdata <= {8'd0, head_limit[2]};
        6'h19:   reg_rdata <= block_count;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
