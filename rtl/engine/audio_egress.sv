// Audio egress of one port: sends built frames to the transmit bridge in dispatch order.
module audio_egress
  import aoip_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // DISPATCH TOKENS
  input  logic                               token_valid,
  input  egress_token_t                      token,

  // FRAME BUFFERS OF ALL ENGINES
  input  logic [NUM_BUFFERS-1:0]             frame_ready,
  input  logic [NUM_BUFFERS-1:0][10:0]       frame_length,
  output logic [NUM_BUFFERS-1:0][8:0]        buf_rd_addr,     // zero for buffers not being read
  input  logic [NUM_BUFFERS-1:0][31:0]       buf_rd_data,
  output logic [NUM_BUFFERS-1:0]             buffer_release,

  // TRANSMIT BRIDGE
  output logic                               tx_valid,
  input  logic                               tx_ready,
  output tx_word_t                           tx_word,
  input  logic                               port_up,
  input  logic                               bridge_reset,
  input  logic [9:0]                         line_delay,      // the gate's line start less a + EGRESS_LATENCY, 4 ns units

  // TIMEBASE
  input  logic                               tick,
  input  logic                               tick_jump,
  input  logic [31:0]                        media_count,

  // EVENTS
  output logic                               frame_started_valid,
  output logic [7:0]                         frame_started_flow,
  output logic                               frame_discarded_valid,
  output logic [7:0]                         frame_discarded_flow,
  output logic                               frame_late
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [15:0] LATE_SLACK = 16'(DEADLINE_CYCLES - EGRESS_LATENCY);

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 32'sd0;
  endfunction

  // TOKEN QUEUE
  // The queue never refuses a token because a port holds at most
  // PORT_QUOTA buffers.
  egress_token_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]                      queue_head;
  logic [2:0]                      queue_tail;
  logic [3:0]                      queue_count;
  logic                            queue_pop;
  egress_token_t                   head;

  assign head = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (token_valid) queue_tail <= queue_tail + 3'd1;
      if (queue_pop)   queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(token_valid) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) queue[queue_tail] <= token;
  end

  // BUFFER READY FLAGS
  // A token clears its buffer's flag, so a report seen while the buffer
  // served the other port is not taken for the new frame. The engine
  // cannot finish the frame before the token is pushed.
  logic [NUM_BUFFERS-1:0]       buffer_ready;
  logic [NUM_BUFFERS-1:0][10:0] buffer_length;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_ready[b] <= 1'b0;
      end else if (frame_ready[b]) begin
        buffer_ready[b] <= 1'b1;
      end else if (token_valid && token.buffer == 4'(b)) begin
        buffer_ready[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_ready[b]) buffer_length[b] <= frame_length[b];
    end
  end

  // FRAME CONTROL
  logic          sending;
  logic          started;
  logic [3:0]    frame_buffer;
  logic [7:0]    frame_flow;
  logic [31:0]   frame_due;
  logic [10:0]   frame_bytes;
  logic [8:0]    frame_words;
  logic [1:0]    last_lane;
  logic          head_ready;
  logic          take;
  logic          discard;
  logic          accept_word;
  logic          accept_first;
  logic          accept_last;
  logic          abort;
  logic [10:0]   head_length;

  assign head_length  = buffer_length[head.buffer];
  assign head_ready   = (queue_count != 4'd0) && buffer_ready[head.buffer];
  assign take         = !sending && head_ready && port_up && !bridge_reset;
  assign discard      = !sending && head_ready && !(port_up && !bridge_reset);
  assign queue_pop    = take || discard;

  assign accept_word  = tx_valid && tx_ready;
  assign accept_first = accept_word && tx_word.sop;
  assign accept_last  = accept_word && tx_word.eop;

  // A started frame is finished while the bridge takes words, even with the
  // link down, so the MAC never sees a frame without its end. Only a bridge
  // reset, which flushes the bridge, cuts it short. A frame not yet started
  // on a port that went down is discarded, and its first word is withdrawn.
  assign abort = sending && (bridge_reset || (!port_up && !started));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      started <= 1'b0;
    end else if (take) begin
      sending <= 1'b1;
      started <= 1'b0;
    end else if (abort || accept_last) begin
      sending <= 1'b0;
    end else if (accept_first) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      frame_buffer <= head.buffer;
      frame_flow   <= head.flow;
      frame_due    <= head.due_tick;
      frame_bytes  <= head_length;
      frame_words  <= 9'((head_length + 11'(BUFFER_LEAD + 3)) >> 2);
      last_lane    <= 2'(head_length + 11'(BUFFER_LEAD) - 11'd1);
    end
  end

  // BUFFER READ
  // Two output entries with one read in flight keep one word per cycle
  // while the bridge takes them.
  logic [8:0]   read_word;
  logic         read_issue;
  logic         read_pending;
  logic         pending_first;
  logic         pending_last;
  logic [1:0]   output_count;
  tx_word_t     [1:0] output_word;
  tx_word_t     arriving;

  assign read_issue = sending && !abort && (read_word != frame_words)
                   && (2'(output_count - 2'(accept_word)) + 2'(read_pending) < 2'd2);

  always_comb begin
    buf_rd_addr = '0;
    buf_rd_addr[frame_buffer] = sending ? read_word : 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_word <= '0;
    end else if (read_issue) begin
      read_word <= read_word + 9'd1;
    end
    pending_first <= (read_word == 9'd0);
    pending_last  <= (read_word == frame_words - 9'd1);
  end

  always_comb begin
    arriving.data = buf_rd_data[frame_buffer];
    arriving.sop  = pending_first;
    arriving.eop  = pending_last;
    arriving.lane = pending_first ? 2'(BUFFER_LEAD) : (pending_last ? last_lane : 2'd0);
  end

  // OUTPUT ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else if (abort) begin
      output_count <= '0;
    end else begin
      output_count <= output_count + 2'(read_pending) - 2'(accept_word);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && output_count == 2'(accept_word)) begin
      output_word[0] <= arriving;
    end else if (accept_word && output_count == 2'd2) begin
      output_word[0] <= output_word[1];
    end
    if (read_pending && !accept_word && output_count == 2'd1) begin
      output_word[1] <= arriving;
    end
  end

  assign tx_valid = (output_count != 2'd0) && !abort;
  assign tx_word  = output_word[0];

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_release        <= '0;
      frame_started_valid   <= 1'b0;
      frame_discarded_valid <= 1'b0;
    end else begin
      buffer_release <= '0;
      if (discard)                    buffer_release[head.buffer]  <= 1'b1;
      if (accept_last || abort)       buffer_release[frame_buffer] <= 1'b1;
      frame_started_valid   <= accept_first;
      frame_discarded_valid <= discard || (abort && !started);
    end
  end

  always_ff @(posedge clk) begin
    frame_started_flow   <= frame_flow;
    frame_discarded_flow <= discard ? head.flow : frame_flow;
  end

  // TICK STAMPS
  logic [15:0] cycle;
  logic [1:0]        stamp_valid;              // [0] latest tick, [1] the one before
  logic [1:0][31:0]  stamp_count;
  logic [1:0][15:0]  stamp_cycle;
  logic              jump_recent;              // a jump tick within the last 64 ticks
  logic [5:0]        jump_ticks;
  logic [31:0]       jump_count;               // count set by the last jump tick

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle          <= '0;
      stamp_valid[0] <= 1'b0;
      stamp_valid[1] <= 1'b0;
      jump_recent    <= 1'b0;
      jump_ticks     <= '0;
    end else begin
      cycle <= cycle + 16'd1;
      if (tick) begin
        stamp_valid[0] <= 1'b1;
        stamp_valid[1] <= stamp_valid[0];
      end
      // Frames of the count before a jump are gone long before 64 ticks, and
      // the serial compare with jump_count must not outlive half the count range.
      if (tick && tick_jump) begin
        jump_recent <= 1'b1;
        jump_ticks  <= '0;
      end else if (tick && jump_recent) begin
        jump_ticks <= jump_ticks + 6'd1;
        if (jump_ticks == 6'd63) jump_recent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      stamp_count[0] <= media_count;
      stamp_cycle[0] <= cycle;
      stamp_count[1] <= stamp_count[0];
      stamp_cycle[1] <= stamp_cycle[0];
    end
    if (tick && tick_jump) jump_count <= media_count;
  end

  // LATE ESTIMATE
  // The first word entered the bridge in cycle a, and the gate puts the
  // frame's line start line_delay units (4 ns) behind a + EGRESS_LATENCY.
  // The last payload byte leaves 2 (B + 8) units after that start, so the
  // frame is late when 2 (B + 8) + line_delay > 5 slack with
  // slack = tick_cycle(T) + 1210 - a.
  // A due tick not yet reached cannot be late. One older than both stamps is
  // more than a tick period behind, so it is late. A due tick below the
  // count of the last jump belongs to the count before it, whose tick times
  // are gone, so the frame is not judged.
  logic        check_valid;
  logic [15:0] check_cycle;
  logic [31:0] check_due;
  logic [11:0] check_bytes;
  logic [9:0]  check_delay;
  logic        slack_valid;
  logic        slack_future;
  logic        slack_stale;
  logic        slack_known;
  logic [15:0] slack;
  logic [13:0] slack_need;
  logic [19:0] slack_times_five;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      slack_valid <= 1'b0;
      frame_late  <= 1'b0;
    end else begin
      check_valid <= accept_first;
      slack_valid <= check_valid;
      frame_late  <= slack_valid && !slack_future && !slack_stale
                  && (!slack_known || $signed({6'd0, slack_need}) > $signed(slack_times_five));
    end
  end

  assign slack_times_five = {{4{slack[15]}}, slack} + {{2{slack[15]}}, slack, 2'b00};

  always_ff @(posedge clk) begin
    check_cycle  <= cycle;
    check_due    <= frame_due;
    check_bytes  <= 12'(frame_bytes) + 12'd8;
    check_delay  <= line_delay;

    slack_future <= !stamp_valid[0] || earlier(stamp_count[0], check_due);
    slack_stale  <= jump_recent && earlier(check_due, jump_count);
    slack_known  <= (stamp_valid[0] && stamp_count[0] == check_due)
                 || (stamp_valid[1] && stamp_count[1] == check_due);
    slack        <= ((stamp_count[0] == check_due) ? stamp_cycle[0] : stamp_cycle[1])
                  + LATE_SLACK - check_cycle;
    slack_need   <= {1'b0, check_bytes, 1'b0} + 14'(check_delay);
  end

endmodule
