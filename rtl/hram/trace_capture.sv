// Trace capture: records of one port's transmitted frames for the HyperRAM.
module trace_capture
  import aoip_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // CONTROL
  input  logic                          arm,
  input  logic                          stop,
  input  logic                          port_select,
  input  logic                          hram_ready,       // device initialised, crossings up
  input  logic [21:0]                   written_words,    // of this capture, in the HyperRAM

  // TAP
  input  logic [NUM_PORTS-1:0]          tap_valid,
  input  logic [NUM_PORTS-1:0]          tap_ready,
  input  tx_word_t [NUM_PORTS-1:0]      tap_word,
  input  logic [NUM_PORTS-1:0]          tap_frame_start,
  input  logic [NUM_PORTS-1:0][1:0]     tap_frame_class,
  input  logic [31:0]                   wc_seconds,
  input  logic [29:0]                   wc_nanoseconds,

  // RECORD STREAM
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [31:0]                   out_data,
  output logic                          out_mark,         // first word of a capture

  // STATUS
  output logic                          armed,
  output logic                          running,
  output logic                          full,
  output logic                          overflow,
  output logic                          lost,
  output logic [31:0]                   dropped,
  output logic [31:0]                   records,
  output logic                          started,          // the first word has been sent
  output logic [3:0]                    captures,         // captures whose first word was sent
  output logic                          urgent,           // 64 or more words of records wait
  output logic                          capture_end,
  output logic                          first_drop
);

  localparam int          RING_WORDS   = 1024;
  localparam int          QUEUE_DEPTH  = 16;
  localparam int          MEMORY_WORDS = 1 << 21;
  localparam int          READY_WORDS  = 16;              // the bridge's start threshold
  localparam logic [15:0] WIRE_LEAD    = 16'd19;          // 76 ns, bridge, MAC and RGMII output
  localparam logic [15:0] CYCLE_UNITS  = 16'd5;           // one core cycle
  localparam logic [15:0] MARK_LEAD    = WIRE_LEAD;
  localparam logic [7:0]  TYPE_FRAME   = 8'h01;
  localparam logic [7:0]  TYPE_GAP     = 8'h02;

  // TAP REGISTER
  // The tap reaches far across the chip from the bridge's handshake, so it
  // is registered here together with the wallclock, and the whole capture
  // runs one cycle late with the times of the transfer cycle.
  logic [NUM_PORTS-1:0]          seen_valid;
  logic [NUM_PORTS-1:0]          seen_ready;
  tx_word_t [NUM_PORTS-1:0]      seen_word;
  logic [NUM_PORTS-1:0]          seen_frame_start;
  logic [NUM_PORTS-1:0][1:0]     seen_frame_class;
  logic [31:0]                   seen_seconds;
  logic [29:0]                   seen_nanoseconds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid       <= '0;
      seen_ready       <= '0;
      seen_frame_start <= '0;
    end else begin
      seen_valid       <= tap_valid;
      seen_ready       <= tap_ready;
      seen_frame_start <= tap_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    seen_word        <= tap_word;
    seen_frame_class <= tap_frame_class;
    seen_seconds     <= wc_seconds;
    seen_nanoseconds <= wc_nanoseconds;
  end

  // LINE MODEL
  // Each port's line is followed in 4 ns units, so the header can carry the
  // time at which the frame is expected on the wire.
  logic [NUM_PORTS-1:0]             transfer;
  logic [NUM_PORTS-1:0]             frame_ready;
  logic [NUM_PORTS-1:0][15:0]       frame_offset;
  logic [NUM_PORTS-1:0][12:0]       frame_bytes_now;   // bytes up to and with this word
  logic [NUM_PORTS-1:0][1:0]        frame_class_now;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_line
    logic [4:0]         words;
    logic               ready_done;
    logic [12:0]        bytes;
    logic signed [15:0] line_free;
    logic [1:0]         class_held;
    logic [4:0]         words_now;
    logic [2:0]         word_bytes;
    logic signed [17:0] line_next;
    logic               mark_start;
    logic               line_behind;
    logic signed [15:0] lead;

    assign transfer[p]  = seen_valid[p] && seen_ready[p];
    assign words_now    = seen_word[p].sop ? 5'd1 : (words == 5'(READY_WORDS) ? words : words + 1'b1);
    assign word_bytes   = seen_word[p].sop ? 3'(4 - seen_word[p].lane)
                        : seen_word[p].eop ? 3'(seen_word[p].lane) + 3'd1 : 3'd4;
    assign frame_bytes_now[p] = (seen_word[p].sop ? 13'd0 : bytes) + 13'(word_bytes);
    assign frame_ready[p] = transfer[p] && (seen_word[p].sop || !ready_done)
                            && (words_now == 5'(READY_WORDS) || seen_word[p].eop);

    // A frame of fewer than 16 words is started by its end mark, which the bridge's FIFO
    // passes on one core cycle after the last word itself, so it leaves a cycle later.
    // Both leads are compared with line_free in parallel, because the word count comes late.
    assign mark_start  = seen_word[p].eop && (seen_word[p].sop || words < 5'(READY_WORDS - 1));
    assign line_behind = mark_start ? line_free <= $signed(MARK_LEAD) : line_free <= $signed(WIRE_LEAD);
    assign lead        = !line_behind ? line_free : mark_start ? $signed(MARK_LEAD) : $signed(WIRE_LEAD);
    assign frame_offset[p] = lead;
    assign frame_class_now[p] = seen_frame_start[p] ? seen_frame_class[p] : class_held;

    always_comb begin
      line_next = 18'(line_free);
      if (frame_ready[p]) line_next = 18'(lead);
      if (transfer[p] && seen_word[p].eop)
        line_next = line_next + $signed({4'd0, frame_bytes_now[p], 1'b0}) + 18'sd48;
      line_next = line_next - $signed(18'(CYCLE_UNITS));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        words      <= '0;
        ready_done <= 1'b0;
        bytes      <= '0;
        line_free  <= 16'sh8000;
        class_held <= '0;
      end else begin
        if (seen_frame_start[p]) class_held <= seen_frame_class[p];
        if (transfer[p]) begin
          words <= words_now;
          bytes <= frame_bytes_now[p];
          if (seen_word[p].sop) ready_done <= 1'b0;
          if (frame_ready[p])  ready_done <= 1'b1;
        end
        if (line_next > 18'sd32767)       line_free <= 16'sh7FFF;
        else if (line_next < -18'sd32768) line_free <= 16'sh8000;
        else                              line_free <= 16'(line_next);
      end
    end
  end

  // SELECTED PORT
  logic     port;
  logic     take;
  tx_word_t word;

  assign take = transfer[port];
  assign word = seen_word[port];

  // WIRE TIME
  // Registered in the ready cycle, so the commit stage after the last word has it.
  logic [31:0] wire_seconds;
  logic [29:0] wire_nanoseconds;
  logic [30:0] nanosecond_sum;

  assign nanosecond_sum = 31'(seen_nanoseconds) + 31'({frame_offset[port], 2'b00});

  always_ff @(posedge clk) begin
    if (frame_ready[port]) begin
      if (nanosecond_sum >= 31'd1_000_000_000) begin
        wire_seconds     <= seen_seconds + 1'b1;
        wire_nanoseconds <= 30'(nanosecond_sum - 31'd1_000_000_000);
      end else begin
        wire_seconds     <= seen_seconds;
        wire_nanoseconds <= 30'(nanosecond_sum);
      end
    end
  end

  // RING
  logic [10:0] ring_write;                 // next word, with a wrap bit
  logic [10:0] ring_release;               // words before it are free
  logic [10:0] frame_start;
  logic [10:0] write_base;
  logic        ring_room;
  logic        ring_write_enable;
  logic [9:0]  ring_read_address;
  logic        ring_read_enable;
  logic        ring_read_bank;
  logic [1:0][35:0] ring_read_data;

  // The upper half takes its writes one cycle later, through registers of its
  // own. Two blocks wired alike were stacked on one site by nextpnr's static
  // placer, which never separated them. A frame's words are read no sooner
  // than five cycles after its last word, so the delay is never seen.
  logic        upper_write;
  logic [8:0]  upper_address;
  logic [31:0] upper_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) upper_write <= 1'b0;
    else        upper_write <= ring_write_enable && write_base[9];
  end

  always_ff @(posedge clk) begin
    upper_address <= write_base[8:0];
    upper_data    <= word.data;
  end

  ram_sdp_512x36 u_ring_lower (
    .clk   (clk),
    .write (ring_write_enable && !write_base[9]),
    .waddr (write_base[8:0]),
    .wdata ({4'd0, word.data}),
    .read  (ring_read_enable && !ring_read_address[9]),
    .raddr (ring_read_address[8:0]),
    .rdata (ring_read_data[0])
  );

  ram_sdp_512x36 u_ring_upper (
    .clk   (clk),
    .write (upper_write),
    .waddr (upper_address),
    .wdata ({4'd0, upper_data}),
    .read  (ring_read_enable && ring_read_address[9]),
    .raddr (ring_read_address[8:0]),
    .rdata (ring_read_data[1])
  );

  // FRAME IN PROGRESS
  logic        in_frame;
  logic        dropping;                   // the frame in progress is given up
  logic [1:0]  frame_lane;
  logic [1:0]  frame_class;
  logic        cut;
  logic        ring_full_drop;

  assign cut        = armed && take && word.sop && in_frame && !dropping;
  assign write_base = (word.sop && in_frame && !dropping) ? frame_start : ring_write;
  assign ring_room  = 11'(write_base - ring_release) < 11'(RING_WORDS);
  assign ring_write_enable = armed && take && ring_room && (word.sop || (in_frame && !dropping));
  assign ring_full_drop    = armed && take && !ring_room && (word.sop || (in_frame && !dropping));

  // COMMIT STAGE
  logic        commit_valid;               // the cycle after a recorded last word
  logic [10:0] commit_start;
  logic [1:0]  commit_lane;
  logic [12:0] commit_bytes;
  logic [9:0]  commit_words;               // header and data words of the record
  logic [1:0]  commit_class;
  logic        commit_port;
  logic        commit_after_gap;           // the gap record went in last cycle
  logic        end_capture;

  // DESCRIPTOR QUEUE
  typedef struct packed {
    logic        gap;
    logic [1:0]  frame_class;
    logic        port;
    logic [15:0] field;                    // frame length, or frames dropped
    logic [9:0]  start;
    logic [1:0]  lane;
    logic [31:0] seconds;
    logic [29:0] nanoseconds;
  } descriptor_t;

  descriptor_t queue [QUEUE_DEPTH];
  descriptor_t push_entry;
  descriptor_t head;
  logic [4:0]  queue_count;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        push;
  logic        pop;

  always_ff @(posedge clk) begin
    if (push) queue[queue_write] <= push_entry;
  end

  assign head = queue[queue_read];

  // GAP
  logic        gap_pending;
  logic [15:0] gap_count;
  logic [1:0]  gap_class;
  logic        gap_port;
  logic [31:0] gap_seconds;
  logic [29:0] gap_nanoseconds;
  logic [1:0]  drops;                      // frames given up this cycle
  logic [1:0]  drop_class;
  logic        gap_push;

  // Commit of a frame: a pending gap record goes first, one cycle ahead.
  logic [21:0] committed_words;
  logic [21:0] memory_left;                // words of the memory not yet promised
  logic [10:0] record_words;
  logic        fits;
  logic        queue_room;
  logic        commit_frame;
  logic        commit_drop;
  logic        final_gap;

  assign record_words = 11'(commit_words) + (gap_pending ? 11'd4 : 11'd0);
  assign fits         = 22'(record_words) <= memory_left;
  assign queue_room   = queue_count <= 5'(QUEUE_DEPTH - (gap_pending ? 2 : 1));

  assign commit_frame = (commit_valid && fits && queue_room && !gap_pending) || commit_after_gap;
  assign gap_push     = (commit_valid && fits && queue_room && gap_pending) || final_gap;
  assign commit_drop  = commit_valid && fits && !queue_room;
  assign end_capture  = commit_valid && !fits;

  assign push = commit_frame || gap_push;

  always_comb begin
    push_entry = '0;
    if (gap_push) begin
      push_entry.gap         = 1'b1;
      push_entry.frame_class = gap_class;
      push_entry.port        = gap_port;
      push_entry.field       = gap_count;
      push_entry.seconds     = gap_seconds;
      push_entry.nanoseconds = gap_nanoseconds;
    end else begin
      push_entry.frame_class = commit_class;
      push_entry.port        = commit_port;
      push_entry.field       = 16'(commit_bytes);
      push_entry.start       = commit_start[9:0];
      push_entry.lane        = commit_lane;
      push_entry.seconds     = wire_seconds;
      push_entry.nanoseconds = wire_nanoseconds;
    end
  end

  // A frame refused at its commit is timed at its last word, one cycle earlier.
  logic [31:0] last_seconds;
  logic [29:0] last_nanoseconds;

  always_ff @(posedge clk) begin
    last_seconds     <= seen_seconds;
    last_nanoseconds <= seen_nanoseconds;
  end

  assign drops      = 2'(cut) + 2'(ring_full_drop) + 2'(commit_drop);
  assign drop_class = commit_drop ? commit_class
                    : cut ? frame_class
                    : word.sop ? frame_class_now[port] : frame_class;

  // CAPTURE STATE
  logic ending;                             // ended, records still to be sent
  logic pad_needed;
  logic flushed;
  logic copier_idle;
  logic first_pending;                      // the next word sent carries the mark
  logic hram_lost;
  logic arm_accept;
  logic [21:0] pushed_words;
  logic out_empty;

  assign hram_lost  = running && !hram_ready;
  assign arm_accept = arm && !running && hram_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed            <= 1'b0;
      running          <= 1'b0;
      full             <= 1'b0;
      overflow         <= 1'b0;
      lost             <= 1'b0;
      port             <= 1'b0;
      capture_end      <= 1'b0;
      first_drop       <= 1'b0;
    end else begin
      capture_end <= 1'b0;
      first_drop  <= 1'b0;

      if (hram_lost) begin
        armed       <= 1'b0;
        running     <= 1'b0;
        lost        <= 1'b1;
        capture_end <= 1'b1;
      end else begin
        if (stop || end_capture) armed <= 1'b0;
        if (end_capture)         full  <= 1'b1;

        if (arm_accept) begin
          armed    <= 1'b1;
          running  <= 1'b1;
          full     <= 1'b0;
          overflow <= 1'b0;
          lost     <= 1'b0;
          port     <= port_select;
        end else if (running && !armed && flushed) begin
          running     <= 1'b0;
          capture_end <= 1'b1;
        end

        if (drops != '0) begin
          overflow <= 1'b1;
          if (!overflow) first_drop <= 1'b1;
        end
      end
    end
  end

  // FRAME WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
      frame_start  <= '0;
      ring_write   <= '0;
      frame_lane   <= '0;
      frame_class  <= '0;
      commit_valid <= 1'b0;
      commit_start <= '0;
      commit_lane  <= '0;
      commit_bytes <= '0;
      commit_words <= '0;
      commit_class <= '0;
      commit_port  <= 1'b0;
    end else begin
      commit_valid <= 1'b0;

      if (!armed || hram_lost) begin
        // A frame under way at STOP is not recorded and not counted.
        if (in_frame && !dropping) ring_write <= frame_start;
        in_frame <= 1'b0;
        dropping <= 1'b0;
        if (arm_accept) ring_write <= '0;
      end else if (end_capture) begin
        in_frame   <= 1'b0;
        dropping   <= 1'b0;
        ring_write <= commit_start;
      end else if (take) begin
        if (word.sop) begin
          frame_start <= write_base;
          frame_lane  <= word.lane;
          frame_class <= frame_class_now[port];
          in_frame    <= !word.eop;
          dropping    <= !ring_room;
          ring_write  <= ring_room ? write_base + 1'b1 : write_base;
        end else if (in_frame && !dropping) begin
          if (ring_room) begin
            ring_write <= ring_write + 1'b1;
          end else begin
            dropping   <= 1'b1;
            ring_write <= frame_start;
          end
        end
        if (word.eop) begin
          in_frame <= 1'b0;
          dropping <= 1'b0;
          if (ring_room && (word.sop || (in_frame && !dropping))) begin
            commit_valid <= 1'b1;
            commit_start <= word.sop ? write_base : frame_start;
            commit_lane  <= word.sop ? word.lane : frame_lane;
            commit_bytes <= frame_bytes_now[port];
            commit_words <= 10'd4 + 10'((frame_bytes_now[port] + 13'd3) >> 2);
            commit_class <= word.sop ? frame_class_now[port] : frame_class;
            commit_port  <= port;
          end
        end
      end
    end
  end

  // GAP AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_pending      <= 1'b0;
      gap_count        <= '0;
      gap_class        <= '0;
      gap_port         <= 1'b0;
      gap_seconds      <= '0;
      gap_nanoseconds  <= '0;
      dropped          <= '0;
      records          <= '0;
      committed_words  <= '0;
      memory_left      <= 22'(MEMORY_WORDS);
      commit_after_gap <= 1'b0;
    end else if (arm_accept) begin
      gap_pending      <= 1'b0;
      gap_count        <= '0;
      dropped          <= '0;
      records          <= '0;
      committed_words  <= '0;
      memory_left      <= 22'(MEMORY_WORDS);
      commit_after_gap <= 1'b0;
    end else begin
      commit_after_gap <= commit_valid && fits && queue_room && gap_pending;

      if (gap_push) begin
        gap_pending <= 1'b0;
        gap_count   <= '0;
      end
      if (drops != '0) begin
        if (!gap_pending || gap_push) begin
          gap_class       <= drop_class;
          gap_port        <= port;
          gap_seconds     <= commit_drop ? last_seconds : seen_seconds;
          gap_nanoseconds <= commit_drop ? last_nanoseconds : seen_nanoseconds;
          gap_count       <= 16'(drops);
        end else if (gap_count <= 16'hFFFF - 16'(drops)) begin
          gap_count <= gap_count + 16'(drops);
        end else begin
          gap_count <= 16'hFFFF;
        end
        gap_pending <= 1'b1;
        dropped     <= dropped > 32'hFFFF_FFFF - 32'(drops) ? 32'hFFFF_FFFF : dropped + 32'(drops);
      end

      records <= records + 32'(commit_frame) + 32'(gap_push);
      if (commit_valid && fits && queue_room) begin
        committed_words <= committed_words + 22'(record_words);
        memory_left     <= memory_left - 22'(record_words);
      end else if (final_gap) begin
        committed_words <= committed_words + 22'd4;
        memory_left     <= memory_left - 22'd4;
      end
    end
  end

  // END OF A CAPTURE
  // Drops not yet reported get a gap record if the memory has room for it.
  logic final_gap_fits;

  assign final_gap_fits = memory_left >= 22'd4;
  assign final_gap      = running && !armed && !hram_lost && gap_pending && !commit_valid && !commit_after_gap
                          && final_gap_fits && queue_count < 5'(QUEUE_DEPTH);
  assign ending         = running && !armed && !commit_valid && !commit_after_gap
                          && (!gap_pending || !final_gap_fits);

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else if (hram_lost || arm_accept) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (push) queue_write <= queue_write + 1'b1;
      if (pop)  queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count + 5'(push) - 5'(pop);
    end
  end

  // COPIER
  // Header words, then the frame words from the ring, realigned so that the
  // record data starts with the frame's first byte and ends in zero bytes.
  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_HEADER,
    COPY_DATA,
    COPY_PAD
  } copy_state_t;

  copy_state_t copy_state;
  logic [1:0]  header_word;
  logic [31:0] record_number;
  logic [10:0] fetch_count;                 // fetches issued for this frame, one beyond the data
  logic [10:0] fetch_total;
  logic [10:0] input_words;
  logic [12:0] bytes_left;
  logic        arrive;                      // a fetch issued last cycle arrives
  logic        arrive_real;
  logic        arrive_first;
  logic        arrive_last;
  logic [31:0] previous;
  logic [31:0] current;
  logic [31:0] aligned;
  logic [31:0] masked;
  logic        issue;
  logic        room;

  // OUTPUT QUEUE
  logic [3:0][32:0] out_queue;
  logic [2:0]       out_count;
  logic             out_push;
  logic [32:0]      out_entry;
  logic             out_pop;

  assign out_empty   = out_count == '0;
  assign room        = 3'(out_count) + 3'(arrive) <= 3'd2;
  assign copier_idle = copy_state == COPY_IDLE && !arrive;

  assign input_words = 11'((13'(head.lane) + head.field[12:0] + 13'd3) >> 2);
  assign fetch_total = 11'((head.field[12:0] + 13'd3) >> 2) + 11'd1;
  assign issue       = copy_state == COPY_DATA && room && fetch_count != fetch_total;
  assign ring_read_enable  = issue && fetch_count < input_words;
  assign ring_read_address = head.start + 10'(fetch_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_bank <= 1'b0;
      arrive         <= 1'b0;
      arrive_real    <= 1'b0;
      arrive_first   <= 1'b0;
      arrive_last    <= 1'b0;
    end else begin
      ring_read_bank <= ring_read_address[9];
      arrive         <= issue && !hram_lost;
      arrive_real    <= ring_read_enable;
      arrive_first   <= fetch_count == '0;
      arrive_last    <= fetch_count == fetch_total - 1'b1;
    end
  end

  assign current = !arrive_real ? '0 : ring_read_bank ? ring_read_data[1][31:0] : ring_read_data[0][31:0];

  always_comb begin
    aligned = 32'({previous, current} >> (32 - 8 * int'(head.lane)));
    masked  = aligned;
    if (bytes_left < 13'd4) masked = aligned & ~(32'hFFFF_FFFF >> (8 * bytes_left[1:0]));
  end

  always_ff @(posedge clk) begin
    if (arrive) previous <= current;
  end

  assign pad_needed = pushed_words[5:0] != '0;

  always_comb begin
    out_push  = 1'b0;
    out_entry = '0;
    pop       = 1'b0;
    case (copy_state)
      COPY_HEADER: if (room) begin
        out_push = 1'b1;
        case (header_word)
          2'd0:    out_entry[31:0] = {head.gap ? TYPE_GAP : TYPE_FRAME, head.frame_class, head.port, 5'd0, head.field};
          2'd1:    out_entry[31:0] = record_number;
          2'd2:    out_entry[31:0] = head.seconds;
          default: out_entry[31:0] = {2'd0, head.nanoseconds};
        endcase
        pop = header_word == 2'd3 && head.gap;
      end
      COPY_DATA: if (arrive && !arrive_first) begin
        out_push        = 1'b1;
        out_entry[31:0] = masked;
        pop             = arrive_last;
      end
      COPY_PAD: out_push = room && pad_needed;
      default: ;
    endcase
    out_entry[32] = first_pending;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state    <= COPY_IDLE;
      header_word   <= '0;
      record_number <= '0;
      fetch_count   <= '0;
      bytes_left    <= '0;
      ring_release  <= '0;
    end else if (hram_lost || arm_accept) begin
      copy_state    <= COPY_IDLE;
      header_word   <= '0;
      record_number <= '0;
      fetch_count   <= '0;
      ring_release  <= '0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          header_word <= '0;
          fetch_count <= '0;
          if (!arrive && queue_count != '0) begin
            copy_state <= COPY_HEADER;
            if (!head.gap) ring_release <= {ring_release[10] ^ (head.start < ring_release[9:0]), head.start};
          end else if (ending && queue_count == '0 && !arrive && pad_needed) begin
            copy_state <= COPY_PAD;
          end
        end
        COPY_HEADER: if (room) begin
          header_word <= header_word + 1'b1;
          if (header_word == 2'd3) begin
            record_number <= record_number + 1'b1;
            bytes_left    <= head.field[12:0];
            if (head.gap) copy_state <= COPY_IDLE;
            else          copy_state <= COPY_DATA;
          end
        end
        COPY_DATA: begin
          if (issue) fetch_count <= fetch_count + 1'b1;
          if (arrive && !arrive_first) bytes_left <= bytes_left - 13'd4;
          if (arrive && arrive_last) begin
            copy_state   <= COPY_IDLE;
            ring_release <= ring_release + input_words;
          end
        end
        COPY_PAD: if (!pad_needed) copy_state <= COPY_IDLE;
        default: copy_state <= COPY_IDLE;
      endcase
    end
  end

  // OUTPUT QUEUE
  assign out_valid = !out_empty;
  assign out_data  = out_queue[0][31:0];
  assign out_mark  = out_queue[0][32];
  assign out_pop   = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count     <= '0;
      pushed_words  <= '0;
      first_pending <= 1'b0;
      started       <= 1'b0;
      captures      <= '0;
    end else if (!hram_ready) begin
      // The controller restarts its capture count whenever the crossings go down.
      out_count <= '0;
      captures  <= '0;
    end else begin
      if (arm_accept) begin
        pushed_words  <= '0;
        first_pending <= 1'b1;
        started       <= 1'b0;
      end else if (out_push) begin
        pushed_words <= pushed_words + 1'b1;
        if (first_pending) begin
          first_pending <= 1'b0;
          started       <= 1'b1;
          captures      <= captures + 1'b1;
        end
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (out_pop) begin
        if (out_push && 3'(i) == out_count - 3'd1) out_queue[i] <= out_entry;
        else if (i < 3)                             out_queue[i] <= out_queue[i + 1];
      end else if (out_push && 3'(i) == out_count) begin
        out_queue[i] <= out_entry;
      end
    end
  end

  // FLUSHED
  // Everything of the capture is in the HyperRAM.
  assign flushed = ending && queue_count == '0 && copier_idle && !pad_needed && out_empty
                   && (!started || written_words == pushed_words);

  // BACKLOG
  logic signed [22:0] backlog;

  assign backlog = signed'({1'b0, committed_words}) - signed'({1'b0, pushed_words});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) urgent <= 1'b0;
    else        urgent <= backlog >= 23'sd64;
  end

endmodule
