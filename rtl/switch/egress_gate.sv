// Egress gate of one port: audio first, then PTP, host and transit frames that leave before the audio due.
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

  // QUEUES: 0 PTP, 1 HOST, 2 TRANSIT
  input  logic [2:0]                     queue_head_valid,
  input  logic [2:0][10:0]               queue_head_bytes,
  input  logic [2:0][META_BITS-1:0]      queue_head_meta,
  input  logic [2:0][31:0]               queue_head_time,
  output logic [2:0]                     queue_start,
  output logic [2:0]                     queue_drop,
  input  logic [2:0]                     queue_valid,
  output logic [2:0]                     queue_ready,
  input  tx_word_t [2:0]                 queue_word,

  // TRANSMIT BRIDGE
  output logic                           tx_valid,
  input  logic                           tx_ready,
  output tx_word_t                       tx_word,
  input  logic                           tx_up,
  input  logic                           port_up,

  // SCHEDULER AND TIMEBASE
  input  logic [2:0][15:0]               gate_wire_cycles,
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
  output logic [2:0]                     drop_valid,
  output logic [2:0][META_BITS-1:0]      drop_meta,
  output logic                           drop_event
);

  // All line arithmetic is in units of 4 ns: a byte is 2, a core cycle 5.
  localparam int LATENCY_UNITS  = 5 * EGRESS_LATENCY;
  localparam int START_UNITS    = 5 * (EGRESS_LATENCY + 4);   // decision to first word, then the pipeline
  localparam int OVERHEAD_UNITS = 2 * 24;                     // preamble, SFD, FCS, gap
  localparam int TICK_THIRDS    = 3125;                       // tick period in thirds of a core cycle
  localparam int TICK_SETTLE    = 12;
  localparam int LIMIT_STAGES   = 5;                          // input register to the decision, less one
  localparam int BATCH_START    = 10 + EGRESS_LATENCY;        // a batch on the wire after its tick, by the estimate

  // Deadlines of due ticks t - 1 to t + 2, in cycles after the tick of t, rounded down
  localparam int LATE_DEADLINE = (3 * DEADLINE_CYCLES - TICK_THIRDS) / 3;
  localparam logic signed [3:0][17:0] DEADLINE = {
    18'((3 * DEADLINE_CYCLES + 2 * TICK_THIRDS) / 3),
    18'((3 * DEADLINE_CYCLES + TICK_THIRDS) / 3),
    18'(DEADLINE_CYCLES),
    18'(LATE_DEADLINE)
  };

  // Earliest line start of the batches due at t + 1 and t + 2, rounded down
  localparam logic signed [1:0][17:0] BATCH_BEGIN = {
    18'((3 * BATCH_START + 2 * TICK_THIRDS) / 3),
    18'((3 * BATCH_START + TICK_THIRDS) / 3)
  };

  localparam logic signed [15:0] LATE_END    = 16'(-(LIMIT_STAGES + LATE_DEADLINE - 1));
  localparam logic signed [15:0] SETTLE_END  = 16'(-(LIMIT_STAGES + TICK_SETTLE));
  localparam logic signed [15:0] TICK_START  = 16'(-(LIMIT_STAGES + 1));

  typedef enum logic [1:0] {
    IDLE,
    AUDIO,
    QUEUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] current;                  // queue being sent or drained

  // WORD PATH
  logic       pass_audio;
  logic       taken;
  logic [3:0] word_units;

  assign pass_audio = (state == AUDIO) || (state == IDLE && audio_valid && audio_word.sop);

  always_comb begin
    tx_valid = 1'b0;
    tx_word  = audio_word;
    if (pass_audio) begin
      tx_valid = audio_valid;
    end else if (state == QUEUE) begin
      tx_valid = queue_valid[current];
      tx_word  = queue_word[current];
    end
  end

  assign audio_ready = pass_audio && tx_ready;
  assign taken       = tx_valid && tx_ready;

  for (genvar q = 0; q < 3; q++) begin : g_ready
    assign queue_ready[q] = current == 2'(q) && ((state == QUEUE && tx_ready) || state == DRAIN);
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

  // TICK STATE
  // elapsed_neg is -LIMIT_STAGES - (cycles since the tick pulse), the
  // negated distance from the tick to the decision that a value entering the
  // limit pipeline now will serve.
  logic signed [15:0] elapsed_neg;
  logic [1:0]         hold_ticks;
  logic               settled;
  logic               hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_neg <= 16'sh8000;
      hold_ticks  <= 2'd2;
    end else begin
      if (tick)                           elapsed_neg <= TICK_START;
      else if (elapsed_neg != 16'sh8000)  elapsed_neg <= elapsed_neg - 16'sd1;

      if (tick && tick_jump)              hold_ticks <= 2'd2;
      else if (tick && hold_ticks != '0)  hold_ticks <= hold_ticks - 2'd1;
    end
  end

  assign settled = !tick && elapsed_neg <= SETTLE_END;
  assign hold    = hold_ticks != '0;

  // LATE REMAINDER
  // Entry 0 of the look-ahead as it stood before the pulse holds the frames
  // of the previous due tick that have not started. Audio words then wear it
  // down, and it is cleared once those frames are past their deadline.
  // Words of a frame that began before the pulse are not in the entry, so
  // they must not wear it down, or the remainder runs out while frames it
  // stands for still wait.
  logic [2:0][15:0]  lookahead;
  logic [19:0]       late;
  logic              late_frame;        // the audio frame on the line began at or after the pulse
  logic              late_word;
  logic [19:0]       late_loaded;

  assign late_word   = taken && pass_audio && (tx_word.sop || (late_frame && !tick));
  assign late_loaded = 20'({lookahead[0], 2'b00}) + 20'(lookahead[0]);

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
    end else if (!tick && elapsed_neg <= LATE_END) begin
      late <= '0;
    end else begin
      late <= late_word ? late_worn : late_base;
    end
  end

  // LINE LIMIT PIPELINE
  // Stage 1 registers the inputs, stage 6 gives the room left for this
  // cycle's decision. Between tick pulses the look-ahead and the late
  // remainder only fall, so older values give an earlier limit.
  logic signed [17:0]       reserve_term [4];   // deadline less the reserve
  logic signed [18:0]       base [4];
  logic [2:0][17:0]         cumulative;
  logic [2:0]               wire_present_2;
  logic signed [19:0]       difference [4];
  logic [2:0]               wire_present_3;
  logic signed [23:0]       term [4];
  logic [3:0]               term_valid;
  logic signed [18:0]       begin_base [2];
  logic signed [19:0]       begin_difference [2];
  logic signed [23:0]       begin_term [2];
  logic signed [23:0]       pair [3];
  logic [1:0]               pair_valid;
  logic signed [23:0]       slack;
  logic                     limit_on;
  logic                     due_started;    // every audio frame due by the current tick has started

  function automatic logic signed [23:0] smaller(input logic signed [23:0] a, input logic a_valid,
                                                  input logic signed [23:0] b, input logic b_valid);
    return (a_valid && (!b_valid || a <= b)) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead      <= '0;
      wire_present_2 <= '0;
      wire_present_3 <= '0;
      term_valid     <= '0;
      pair_valid     <= '0;
      limit_on       <= 1'b0;
      due_started    <= 1'b0;
    end else begin
      lookahead      <= gate_wire_cycles;
      for (int k = 0; k < 3; k++) wire_present_2[k] <= lookahead[k] != '0;
      wire_present_3 <= wire_present_2;
      term_valid     <= {wire_present_3, late != '0};
      pair_valid[0]  <= term_valid[0] || term_valid[1];
      pair_valid[1]  <= term_valid[2] || term_valid[3];
      limit_on       <= |pair_valid;
      due_started    <= lookahead[0] == '0 && late == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      reserve_term[k] <= $signed(DEADLINE[k]) - $signed({2'b00, egress_reserve});
      base[k]         <= 19'(reserve_term[k]) + 19'(elapsed_neg);
    end
    cumulative[0] <= 18'(lookahead[0]);
    cumulative[1] <= 18'(lookahead[0]) + 18'(lookahead[1]);
    cumulative[2] <= 18'(lookahead[0]) + 18'(lookahead[1]) + 18'(lookahead[2]);

    difference[0] <= 20'(base[0]);
    for (int k = 0; k < 3; k++) difference[k + 1] <= 20'(base[k + 1]) - $signed({2'b00, cumulative[k]});

    for (int k = 0; k < 4; k++) term[k] <= (24'(difference[k]) <<< 2) + 24'(difference[k]) - $signed({4'd0, late});

    for (int k = 0; k < 2; k++) begin
      begin_base[k]       <= 19'(BATCH_BEGIN[k]) + 19'(elapsed_neg);
      begin_difference[k] <= 20'(begin_base[k]);
      begin_term[k]       <= (24'(begin_difference[k]) <<< 2) + 24'(begin_difference[k]);
    end

    pair[0] <= smaller(term[0], term_valid[0], term[1], term_valid[1]);
    pair[1] <= smaller(term[2], term_valid[2], term[3], term_valid[3]);
    pair[2] <= term_valid[2] ? begin_term[0] : begin_term[1];
    slack   <= smaller(smaller(pair[0], pair_valid[0], pair[1], pair_valid[1]), pair_valid[0] || pair_valid[1],
                       pair[2], pair_valid[1]);
  end

  // HEADS
  // A sample is void when it was taken in the cycle of a decision on that
  // queue or of the resulting strobe, because the queue shows the next head
  // only from the cycle after the strobe.
  logic [2:0][23:0]          age_limit;
  logic [2:0]                head_valid;
  logic [2:0]                head_old;
  logic [2:0][12:0]          head_units;
  logic [2:0][META_BITS-1:0] head_meta;
  logic                      port_up_seen;
  logic                      tx_up_seen;
  logic [2:0]                start_now;
  logic [2:0]                drop_now;

  for (genvar q = 0; q < 3; q++) begin : g_head
    logic [31:0] age;

    assign age = now - queue_head_time[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
      end else begin
        head_valid[q] <= queue_head_valid[q] && !start_now[q] && !drop_now[q] && !queue_start[q] && !queue_drop[q]
                      && !(state inside {QUEUE, DRAIN} && current == 2'(q));
      end
    end

    always_ff @(posedge clk) begin
      head_old[q]   <= age[31:24] != '0 || age[23:0] > age_limit[q];
      head_units[q] <= {12'(queue_head_bytes[q]) + 12'd24, 1'b0};
      head_meta[q]  <= queue_head_meta[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_up_seen <= 1'b0;
      tx_up_seen   <= 1'b0;
    end else begin
      port_up_seen <= port_up;
      tx_up_seen   <= tx_up;
    end
  end

  // DECISION
  // Nothing starts while audio of the current due tick or the one before
  // waits, and nothing runs past the time the next batch would begin. The
  // deadline terms take audio to leave back to back, but a port builds only
  // four frames ahead, so a batch pushed late holds buffers the next one
  // needs, and the frames built after its tick arrive too late.
  logic       may_start;
  logic [2:0] eligible;

  assign may_start = state == IDLE && !(audio_valid && audio_word.sop) && settled && !hold && due_started
                  && port_up_seen && tx_up_seen;

  for (genvar q = 0; q < 3; q++) begin : g_fit
    logic [16:0] finish;

    assign finish      = 17'(busy_floor) + 17'(head_units[q]);
    assign eligible[q] = head_valid[q] && !head_old[q]
                      && (!limit_on || $signed({7'd0, finish}) <= slack);
    assign drop_now[q] = head_valid[q] && (head_old[q] || !port_up_seen);
  end

  always_comb begin
    start_now = '0;
    if (may_start) begin
      if (eligible[0])      start_now[0] = 1'b1;
      else if (eligible[1]) start_now[1] = 1'b1;
      else if (eligible[2]) start_now[2] = 1'b1;
    end
  end

  // SEQUENCE
  logic [1:0]           frame_class;
  logic [META_BITS-1:0] frame_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      current     <= '0;
      frame_class <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (taken && pass_audio) begin
            state       <= AUDIO;
            frame_class <= 2'd0;
          end else if (start_now != '0) begin
            state       <= QUEUE;
            current     <= start_now[0] ? 2'd0 : (start_now[1] ? 2'd1 : 2'd2);
            frame_class <= start_now[0] ? 2'd1 : (start_now[1] ? 2'd2 : 2'd3);
          end
        end
        AUDIO: begin
          if (!tx_up || (taken && tx_word.eop)) state <= IDLE;
        end
        QUEUE: begin
          if (!tx_up)                     state <= DRAIN;
          else if (taken && tx_word.eop)  state <= IDLE;
        end
        DRAIN: begin
          if (queue_valid[current] && queue_word[current].eop) state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_now != '0) begin
      frame_meta <= start_now[0] ? head_meta[0] : (start_now[1] ? head_meta[1] : head_meta[2]);
    end
  end

  // QUEUE STROBES
  logic [2:0] dropped_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_start <= '0;
      queue_drop  <= '0;
      dropped_old <= '0;
      drop_event  <= 1'b0;
    end else begin
      queue_start <= start_now;
      queue_drop  <= drop_now;
      dropped_old <= drop_now & {3{port_up_seen}};
      drop_event  <= |drop_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (drop_now[q]) drop_meta[q] <= head_meta[q];
    end
  end

  assign drop_valid = queue_drop;

  // TRACE AND TIMESTAMP OUTPUTS
  assign out_frame_start = taken && tx_word.sop;
  assign out_frame_class = (state == QUEUE) ? frame_class : 2'd0;
  assign out_frame_meta  = (state == QUEUE) ? frame_meta : '0;

  // COUNTERS
  logic [2:0][31:0] sent;
  logic [2:0][31:0] aged;
  logic [2:0][31:0] discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent      <= '0;
      aged      <= '0;
      discarded <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        if (out_frame_start && state == QUEUE && current == 2'(q)) sent[q] <= sent[q] + 32'd1;
        if (queue_drop[q] && dropped_old[q])                      aged[q] <= aged[q] + 32'd1;
        if (queue_drop[q] && !dropped_old[q])                     discarded[q] <= discarded[q] + 32'd1;
      end
    end
  end

  // REGISTERS
  logic access;

  assign access = reg_valid && !reg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit[0] <= 24'd50_000;
      age_limit[1] <= 24'd100_000;
      age_limit[2] <= 24'd100_000;
      reg_ready    <= 1'b0;
    end else begin
      reg_ready <= access;
      if (access && reg_write && reg_addr[5:2] == 4'd0 && reg_addr[1:0] != 2'd3) begin
        age_limit[reg_addr[1:0]] <= reg_wdata[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      unique case (reg_addr[5:0])
        6'h00:   reg_rdata <= {8'd0, age_limit[0]};
        6'h01:   reg_rdata <= {8'd0, age_limit[1]};
        6'h02:   reg_rdata <= {8'd0, age_limit[2]};
        6'h03:   reg_rdata <= {26'd0, frame_class, state != IDLE, limit_on, hold, port_up_seen};
        6'h08:   reg_rdata <= sent[0];
        6'h09:   reg_rdata <= aged[0];
        6'h0A:   reg_rdata <= discarded[0];
        6'h0C:   reg_rdata <= sent[1];
        6'h0D:   reg_rdata <= aged[1];
        6'h0E:   reg_rdata <= discarded[1];
        6'h10:   reg_rdata <= sent[2];
        6'h11:   reg_rdata <= aged[2];
        6'h12:   reg_rdata <= discarded[2];
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
