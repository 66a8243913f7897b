// Host management frames: staging and transmit queues, the receive window and transmit timestamps.
module host_frames
  import aoip_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [31:0]                          now,

  // REGISTER BUS
  input  logic                                 reg_valid,
  input  logic                                 reg_write,
  input  logic [15:0]                          reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                          reg_wdata,     // fields of HOST_TX_SEND leave gaps
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 reg_ready,
  output logic [31:0]                          reg_rdata,

  // PTP TRANSMIT QUEUES, READ BY THE GATES
  output logic [NUM_PORTS-1:0]                 ptp_head_valid,
  output logic [NUM_PORTS-1:0][10:0]           ptp_head_bytes,
  output logic [NUM_PORTS-1:0][15:0]           ptp_head_meta,
  output logic [NUM_PORTS-1:0][31:0]           ptp_head_time,
  input  logic [NUM_PORTS-1:0]                 ptp_start,
  input  logic [NUM_PORTS-1:0]                 ptp_drop,
  output logic [NUM_PORTS-1:0]                 ptp_valid,
  input  logic [NUM_PORTS-1:0]                 ptp_ready,
  output tx_word_t [NUM_PORTS-1:0]             ptp_word,

  // HOST TRANSMIT QUEUES, READ BY THE GATES
  output logic [NUM_PORTS-1:0]                 host_head_valid,
  output logic [NUM_PORTS-1:0][10:0]           host_head_bytes,
  output logic [NUM_PORTS-1:0][15:0]           host_head_meta,
  output logic [NUM_PORTS-1:0][31:0]           host_head_time,
  input  logic [NUM_PORTS-1:0]                 host_start,
  input  logic [NUM_PORTS-1:0]                 host_drop,
  output logic [NUM_PORTS-1:0]                 host_valid,
  input  logic [NUM_PORTS-1:0]                 host_ready,
  output tx_word_t [NUM_PORTS-1:0]             host_word,

  // HOST RECEIVE QUEUES OF THE SWITCH
  input  logic [NUM_PORTS-1:0]                 rx_head_valid,
  input  logic [NUM_PORTS-1:0][10:0]           rx_head_bytes,
  input  logic [NUM_PORTS-1:0][97:0]           rx_head_meta,
  output logic [NUM_PORTS-1:0]                 rx_start,
  input  logic [NUM_PORTS-1:0]                 rx_valid,
  output logic [NUM_PORTS-1:0]                 rx_ready,
  input  tx_word_t [NUM_PORTS-1:0]             rx_word,
  input  logic [NUM_PORTS-1:0]                 rx_dropped,

  // EGRESS GATES
  input  logic [NUM_PORTS-1:0]                 gate_frame_start,
  input  logic [NUM_PORTS-1:0][1:0]            gate_frame_class,
  input  logic [NUM_PORTS-1:0][15:0]           gate_frame_meta,
  input  logic [NUM_PORTS-1:0][1:0]            gate_drop,         // [p][0] PTP, [p][1] host
  input  logic [NUM_PORTS-1:0][1:0][15:0]      gate_drop_meta,

  // TRANSMIT TIMESTAMPS
  input  logic [NUM_PORTS-1:0]                 tx_up,
  input  logic [NUM_PORTS-1:0]                 tx_stamp_up,
  input  logic [NUM_PORTS-1:0]                 tx_time_valid,
  input  logic [NUM_PORTS-1:0][31:0]           tx_time_seconds,
  input  logic [NUM_PORTS-1:0][29:0]           tx_time_nanoseconds,

  // EVENTS
  output logic [3:0]                           irq_events
);

  localparam int MIN_BYTES        = 60;
  localparam int MAX_BYTES        = 1518;
  localparam int PTP_DESCRIPTORS  = 16;
  localparam int HOST_DESCRIPTORS = 32;

  // ADDRESS DECODE
  logic access;
  logic register_range;
  logic staging_range;
  logic window_range;
  logic window_wait;             // a window read waits one cycle for its memory

  assign access         = reg_valid && !reg_ready && !window_wait;
  assign register_range = reg_addr[15:8] == 8'h08;
  assign staging_range  = reg_addr[15:9] == 7'h06;
  assign window_range   = reg_addr[15:9] == 7'h07;

  logic write_register;
  logic send_write;
  logic pop_write;

  assign write_register = access && reg_write && register_range;
  assign send_write     = write_register && reg_addr[7:0] == 8'h00;
  assign pop_write      = write_register && reg_addr[7:0] == 8'h16 && reg_wdata[0];

  // STAGING BUFFER
  logic        copy_busy;
  logic [8:0]  copy_index;               // next staging word the copy reads
  logic        staging_write;
  logic        staging_refused;
  logic        staging_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] staging_data;             // bits 35:32 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  assign staging_write   = access && reg_write && staging_range && !(copy_busy && reg_addr[8:0] >= copy_index);
  assign staging_refused = access && reg_write && staging_range && copy_busy && reg_addr[8:0] >= copy_index;

  ram_sdp_512x36 u_staging (
    .clk   (clk),
    .write (staging_write),
    .waddr (reg_addr[8:0]),
    .wdata ({4'd0, reg_wdata}),
    .read  (staging_read),
    .raddr (copy_index),
    .rdata (staging_data)
  );

  // SEND
  logic [10:0] send_bytes;
  logic        send_port;
  logic        send_host;
  logic [8:0]  send_words;
  logic        length_bad;
  logic        room_short;
  logic        descriptors_short;
  logic        send_accept;
  logic        send_refuse;
  logic [NUM_PORTS-1:0][13:0] ptp_free;
  logic [NUM_PORTS-1:0][13:0] host_free;
  logic [NUM_PORTS-1:0]       ptp_full;       // every descriptor is taken
  logic [NUM_PORTS-1:0]       host_full;
  logic [13:0] target_free;

  assign send_bytes  = reg_wdata[10:0];
  assign send_port   = reg_wdata[12];
  assign send_host   = reg_wdata[13];
  assign send_words  = 9'((12'(send_bytes) + 12'd3) >> 2);
  assign length_bad  = send_bytes < 11'(MIN_BYTES) || send_bytes > 11'(MAX_BYTES);
  assign target_free = send_host ? host_free[send_port] : ptp_free[send_port];
  assign room_short  = 14'(send_words) > target_free;
  assign send_refuse = send_write && (copy_busy || length_bad || room_short || descriptors_short);
  assign send_accept = send_write && !send_refuse;

  assign descriptors_short = send_host ? host_full[send_port] : ptp_full[send_port];

  // COPY INTO THE QUEUE
  logic        copy_port;
  logic        copy_host;
  logic [8:0]  copy_words;
  logic [1:0]  copy_last_lane;
  logic [8:0]  copy_meta;
  logic        copy_data_valid;          // staging_data holds a word of the frame
  logic        copy_data_first;
  logic        copy_data_last;
  logic [NUM_PORTS-1:0] copy_data_ptp;
  logic [NUM_PORTS-1:0] copy_data_host;
  logic        copy_last_written;

  assign staging_read      = copy_busy && copy_index != copy_words;
  assign copy_last_written = copy_data_valid && copy_data_last;

  // The word flags and queue strobes are registered beside the memory read,
  // so the queue's write logic starts from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy       <= 1'b0;
      copy_index      <= '0;
      copy_data_valid <= 1'b0;
      copy_data_ptp   <= '0;
      copy_data_host  <= '0;
    end else begin
      copy_data_valid <= staging_read;
      for (int p = 0; p < NUM_PORTS; p++) begin
        copy_data_ptp[p]  <= staging_read && copy_port == p[0] && !copy_host;
        copy_data_host[p] <= staging_read && copy_port == p[0] && copy_host;
      end
      if (send_accept) begin
        copy_busy  <= 1'b1;
        copy_index <= '0;
      end else if (staging_read) begin
        copy_index <= copy_index + 9'd1;
      end else if (copy_last_written) begin
        copy_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_accept) begin
      copy_port      <= send_port;
      copy_host      <= send_host;
      copy_words     <= send_words;
      copy_last_lane <= 2'(send_bytes - 11'd1);
      copy_meta      <= {reg_wdata[14], reg_wdata[23:16]};
    end
    copy_data_first <= copy_index == 9'd0;
    copy_data_last  <= copy_index == copy_words - 9'd1;
  end

  // TRANSMIT QUEUES
  tx_word_t copy_word;

  assign copy_word.data = staging_data[31:0];
  assign copy_word.sop  = copy_data_first;
  assign copy_word.eop  = copy_data_last;
  assign copy_word.lane = copy_data_last ? copy_last_lane : 2'd0;

  logic [NUM_PORTS-1:0][1:0] queue_dropped;     // [p][0] PTP, [p][1] host

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tx_queue
    logic ptp_write;
    logic host_write;
    logic [8:0] ptp_meta;
    logic [8:0] host_meta;
    logic [1:0] ptp_faults;
    logic [1:0] host_faults;

    assign ptp_write  = copy_data_ptp[p];
    assign host_write = copy_data_host[p];

    // A commit never arrives with a sop word, because frames have at least 15 words.
    frame_queue #(.RAMS (1), .DESCRIPTORS (PTP_DESCRIPTORS), .META_BITS (9)) u_ptp (
      .clk                 (clk),
      .rst_n               (rst_n),
      .now                 (now),
      .wr_valid            (ptp_write),
      .wr_word             (copy_word),
      .wr_commit           (ptp_write && copy_data_last),
      .wr_meta             (copy_meta),
      .wr_abort            (1'b0),
      .wr_free_words       (ptp_free[p]),
      .frames_dropped_full (ptp_faults[0]),
      .frames_dropped_bad  (ptp_faults[1]),
      .rd_head_valid       (ptp_head_valid[p]),
      .rd_head_bytes       (ptp_head_bytes[p]),
      .rd_head_meta        (ptp_meta),
      .rd_head_time        (ptp_head_time[p]),
      .rd_start            (ptp_start[p]),
      .rd_drop             (ptp_drop[p]),
      .rd_valid            (ptp_valid[p]),
      .rd_ready            (ptp_ready[p]),
      .rd_word             (ptp_word[p]),
      .rd_peek             (1'b0),
      .rd_peek_index       (10'd0),
      /* verilator lint_off PINCONNECTEMPTY */
      .rd_peek_word        ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    frame_queue #(.RAMS (2), .DESCRIPTORS (HOST_DESCRIPTORS), .META_BITS (9)) u_host (
      .clk                 (clk),
      .rst_n               (rst_n),
      .now                 (now),
      .wr_valid            (host_write),
      .wr_word             (copy_word),
      .wr_commit           (host_write && copy_data_last),
      .wr_meta             (copy_meta),
      .wr_abort            (1'b0),
      .wr_free_words       (host_free[p]),
      .frames_dropped_full (host_faults[0]),
      .frames_dropped_bad  (host_faults[1]),
      .rd_head_valid       (host_head_valid[p]),
      .rd_head_bytes       (host_head_bytes[p]),
      .rd_head_meta        (host_meta),
      .rd_head_time        (host_head_time[p]),
      .rd_start            (host_start[p]),
      .rd_drop             (host_drop[p]),
      .rd_valid            (host_valid[p]),
      .rd_ready            (host_ready[p]),
      .rd_word             (host_word[p]),
      .rd_peek             (1'b0),
      .rd_peek_index       (10'd0),
      /* verilator lint_off PINCONNECTEMPTY */
      .rd_peek_word        ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign ptp_head_meta[p]    = 16'(ptp_meta);
    assign host_head_meta[p]   = 16'(host_meta);
    assign queue_dropped[p][0] = |ptp_faults;
    assign queue_dropped[p][1] = |host_faults;

    // DESCRIPTORS IN USE
    // A frame holds its descriptor from the accepted send until the gate has
    // read or dropped it, or until the queue drops it at the commit. The send
    // is counted a cycle late, which keeps the room checks off the count's
    // adder. The running copy refuses every send in that cycle.
    logic       ptp_taken;
    logic       host_taken;
    logic       ptp_released;
    logic       host_released;
    logic [5:0] ptp_held;
    logic [5:0] host_held;
    logic [5:0] ptp_held_next;
    logic [5:0] host_held_next;

    assign ptp_released   = (ptp_head_valid[p] && ptp_drop[p]) || (ptp_valid[p] && ptp_ready[p] && ptp_word[p].eop);
    assign host_released  = (host_head_valid[p] && host_drop[p]) || (host_valid[p] && host_ready[p] && host_word[p].eop);
    assign ptp_held_next  = ptp_held + 6'(ptp_taken) - 6'(ptp_released) - 6'(queue_dropped[p][0]);
    assign host_held_next = host_held + 6'(host_taken) - 6'(host_released) - 6'(queue_dropped[p][1]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ptp_taken    <= 1'b0;
        host_taken   <= 1'b0;
        ptp_held     <= '0;
        host_held    <= '0;
        ptp_full[p]  <= 1'b0;
        host_full[p] <= 1'b0;
      end else begin
        ptp_taken    <= send_accept && send_port == p[0] && !send_host;
        host_taken   <= send_accept && send_port == p[0] && send_host;
        ptp_held     <= ptp_held_next;
        host_held    <= host_held_next;
        ptp_full[p]  <= ptp_held_next == 6'(PTP_DESCRIPTORS);
        host_full[p] <= host_held_next == 6'(HOST_DESCRIPTORS);
      end
    end
  end

  // TRANSMIT ERRORS AND COUNTERS
  logic [4:0]  tx_error;
  logic [4:0]  tx_error_set;
  logic [31:0] tx_queued;
  logic [31:0] tx_refused;
  logic [31:0] tx_dropped;

  assign tx_error_set = {send_write && descriptors_short,
                         staging_refused,
                         send_write && copy_busy,
                         send_write && !length_bad && room_short,
                         send_write && length_bad};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_error   <= '0;
      tx_queued  <= '0;
      tx_refused <= '0;
      tx_dropped <= '0;
    end else begin
      tx_error <= (tx_error & ~((write_register && reg_addr[7:0] == 8'h02) ? reg_wdata[4:0] : 5'd0)) | tx_error_set;
      if (send_accept)         tx_queued  <= tx_queued + 32'd1;
      if (send_refuse)         tx_refused <= tx_refused + 32'd1;
      if (|queue_dropped)      tx_dropped <= tx_dropped + 32'd1;
    end
  end

  // RECEIVE WINDOW
  typedef enum logic [1:0] {
    WINDOW_EMPTY,
    WINDOW_COPY,
    WINDOW_READY
  } window_t;

  window_t     window;
  logic        window_port;
  logic        last_port;               // port served last
  logic [10:0] window_bytes;
  logic [97:0] window_meta;
  logic [8:0]  fill_index;
  logic        take_port;
  logic        take;
  logic        fill_word;
  logic        fill_last;

  assign take      = window == WINDOW_EMPTY && |rx_head_valid;
  assign take_port = (rx_head_valid[0] && rx_head_valid[1]) ? !last_port : rx_head_valid[1];
  assign fill_word = window == WINDOW_COPY && rx_valid[window_port];
  assign fill_last = fill_word && rx_word[window_port].eop;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_ready
    assign rx_ready[p] = window == WINDOW_COPY && window_port == p[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window    <= WINDOW_EMPTY;
      rx_start  <= '0;
      last_port <= 1'b1;
    end else begin
      rx_start <= '0;
      unique case (window)
        WINDOW_EMPTY: if (take) begin
          window              <= WINDOW_COPY;
          rx_start[take_port] <= 1'b1;
          last_port           <= take_port;
        end
        WINDOW_COPY:  if (fill_last) window <= WINDOW_READY;
        WINDOW_READY: if (pop_write) window <= WINDOW_EMPTY;
        default:      window <= WINDOW_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      window_port  <= take_port;
      window_bytes <= rx_head_bytes[take_port];
      window_meta  <= rx_head_meta[take_port];
      fill_index   <= '0;
    end else if (fill_word) begin
      fill_index <= fill_index + 9'd1;
    end
  end

  logic        window_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] window_data;              // bits 35:32 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  assign window_read = access && !reg_write && window_range;

  ram_sdp_512x36 u_window (
    .clk   (clk),
    .write (fill_word),
    .waddr (fill_index),
    .wdata ({4'd0, rx_word[window_port].data}),
    .read  (window_read),
    .raddr (reg_addr[8:0]),
    .rdata (window_data)
  );

  // Words beyond the frame and bytes beyond its end read as zero.
  logic [8:0]  read_index;
  logic        read_ready;               // a frame stood in the window at the request
  logic [8:0]  window_words;
  logic [1:0]  window_last_lane;
  logic [31:0] window_mask;

  assign window_words     = 9'((12'(window_bytes) + 12'd3) >> 2);
  assign window_last_lane = 2'(window_bytes - 11'd1);

  always_comb begin
    window_mask = '0;
    if (read_ready && read_index < window_words) begin
      window_mask = '1;
      if (read_index == window_words - 9'd1) window_mask = ~(32'hFFFF_FFFF >> (8 * (int'(window_last_lane) + 1)));
    end
  end

  // RECEIVE COUNTERS
  logic [NUM_PORTS-1:0][31:0] rx_frames;
  logic [NUM_PORTS-1:0][31:0] rx_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames   <= '0;
      rx_overflow <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (fill_last && window_port == p[0]) rx_frames[p]   <= rx_frames[p] + 32'd1;
        if (rx_dropped[p])                    rx_overflow[p] <= rx_overflow[p] + 32'd1;
      end
    end
  end

  // TRANSMIT TIMESTAMPS
  localparam int FLIGHT_DEPTH = 8;
  localparam int STAMP_DEPTH  = 16;

  logic [NUM_PORTS-1:0]       stamp_pop;
  logic [NUM_PORTS-1:0]       stamp_stored;
  logic [NUM_PORTS-1:0][4:0]  stamp_count;
  logic [NUM_PORTS-1:0][3:0]  flight_count;
  logic [NUM_PORTS-1:0][7:0]  stamp_tag;
  logic [NUM_PORTS-1:0][31:0] stamp_seconds;
  logic [NUM_PORTS-1:0][29:0] stamp_nanoseconds;
  logic [NUM_PORTS-1:0][31:0] stamp_overflow;
  logic [NUM_PORTS-1:0][31:0] stamp_dropped;
  logic [NUM_PORTS-1:0][7:0]  stamp_dropped_tag;
  logic [NUM_PORTS-1:0][31:0] stamp_unmatched;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_stamp
    // IN-FLIGHT FIFO
    logic [8:0]  flight [FLIGHT_DEPTH];      // {wants a stamp, tag}
    logic [2:0]  flight_head;
    logic [2:0]  flight_tail;
    logic [3:0]  flight_wanted;              // entries in flight that want a stamp
    logic [7:0]  flight_last_tag;            // tag of the last entry pushed that wants a stamp
    logic        flush;
    logic        push;
    logic        push_wants;
    logic        pop;
    logic [8:0]  head;

    assign flush      = !tx_up[p] || !tx_stamp_up[p];
    assign push_wants = gate_frame_meta[p][8] && (gate_frame_class[p] == 2'd1 || gate_frame_class[p] == 2'd2);
    assign push       = gate_frame_start[p] && !flush && flight_count[p] != 4'(FLIGHT_DEPTH);
    assign pop        = tx_time_valid[p] && !flush && flight_count[p] != '0;
    assign head       = flight[flight_head];

    always_ff @(posedge clk) begin
      if (push) flight[flight_tail] <= {push_wants, gate_frame_meta[p][7:0]};
      if (push && push_wants) flight_last_tag <= gate_frame_meta[p][7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_head     <= '0;
        flight_tail     <= '0;
        flight_count[p] <= '0;
        flight_wanted   <= '0;
      end else if (flush) begin
        flight_head     <= '0;
        flight_tail     <= '0;
        flight_count[p] <= '0;
        flight_wanted   <= '0;
      end else begin
        if (push) flight_tail <= flight_tail + 3'd1;
        if (pop)  flight_head <= flight_head + 3'd1;
        flight_count[p] <= flight_count[p] + 4'(push) - 4'(pop);
        flight_wanted   <= flight_wanted + 4'(push && push_wants) - 4'(pop && head[8]);
      end
    end

    // TIMESTAMP FIFO
    logic [69:0] entries [STAMP_DEPTH];
    logic [3:0]  stamp_head;
    logic [3:0]  stamp_tail;
    logic        store;
    logic        lost;
    logic        remove;
    logic [69:0] first;

    assign store  = pop && head[8] && stamp_count[p] != 5'(STAMP_DEPTH);
    assign lost   = pop && head[8] && stamp_count[p] == 5'(STAMP_DEPTH);
    assign remove = stamp_pop[p] && stamp_count[p] != '0;
    assign first  = entries[stamp_head];

    always_ff @(posedge clk) begin
      if (store) entries[stamp_tail] <= {head[7:0], tx_time_seconds[p], tx_time_nanoseconds[p]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp_head     <= '0;
        stamp_tail     <= '0;
        stamp_count[p] <= '0;
      end else begin
        if (store)  stamp_tail <= stamp_tail + 4'd1;
        if (remove) stamp_head <= stamp_head + 4'd1;
        stamp_count[p] <= stamp_count[p] + 5'(store) - 5'(remove);
      end
    end

    assign stamp_tag[p]         = first[69:62];
    assign stamp_seconds[p]     = first[61:30];
    assign stamp_nanoseconds[p] = first[29:0];
    assign stamp_stored[p]      = store;

    // FRAMES THAT WILL HAVE NO STAMP
    logic [1:0] gate_wants;
    logic [3:0] dropped_now;

    assign gate_wants[0] = gate_drop[p][0] && gate_drop_meta[p][0][8];
    assign gate_wants[1] = gate_drop[p][1] && gate_drop_meta[p][1][8];
    assign dropped_now   = (flush ? flight_wanted : 4'd0) + 4'(gate_wants[0]) + 4'(gate_wants[1])
                         + 4'(gate_frame_start[p] && push_wants && !push);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp_overflow[p]    <= '0;
        stamp_dropped[p]     <= '0;
        stamp_dropped_tag[p] <= '0;
        stamp_unmatched[p]   <= '0;
      end else begin
        if (lost) stamp_overflow[p] <= stamp_overflow[p] + 32'd1;
        if (tx_time_valid[p] && !flush && flight_count[p] == '0) stamp_unmatched[p] <= stamp_unmatched[p] + 32'd1;
        stamp_dropped[p] <= stamp_dropped[p] + 32'(dropped_now);
        if (gate_wants[1])                                  stamp_dropped_tag[p] <= gate_drop_meta[p][1][7:0];
        else if (gate_wants[0])                             stamp_dropped_tag[p] <= gate_drop_meta[p][0][7:0];
        else if (gate_frame_start[p] && push_wants && !push) stamp_dropped_tag[p] <= gate_frame_meta[p][7:0];
        else if (flush && flight_wanted != '0)              stamp_dropped_tag[p] <= flight_last_tag;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_events <= '0;
    end else begin
      irq_events <= {send_refuse, |stamp_stored, |rx_dropped, fill_last};
    end
  end

  // REGISTER READS
  logic        timestamp_range;
  logic        timestamp_port;
  logic [31:0] register_data;

  assign timestamp_range = reg_addr[7:5] == 3'b001;
  assign timestamp_port  = reg_addr[4];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pop
    assign stamp_pop[p] = write_register && timestamp_range && timestamp_port == p[0]
                       && reg_addr[3:0] == 4'h4 && reg_wdata[0];
  end

  always_comb begin
    register_data = '0;
    if (timestamp_range) begin
      unique case (reg_addr[3:0])
        4'h0:    register_data = {20'd0, flight_count[timestamp_port], 3'd0, stamp_count[timestamp_port]};
        4'h1:    register_data = {23'd0, stamp_count[timestamp_port] != '0, stamp_tag[timestamp_port]};
        4'h2:    register_data = stamp_seconds[timestamp_port];
        4'h3:    register_data = {2'd0, stamp_nanoseconds[timestamp_port]};
        4'h5:    register_data = stamp_overflow[timestamp_port];
        4'h6:    register_data = stamp_dropped[timestamp_port];
        4'h7:    register_data = {24'd0, stamp_dropped_tag[timestamp_port]};
        4'h8:    register_data = stamp_unmatched[timestamp_port];
        default: ;
      endcase
      if (stamp_count[timestamp_port] == '0 && reg_addr[3:0] inside {4'h1, 4'h2, 4'h3}) register_data = '0;
    end else begin
      unique case (reg_addr[7:0])
        8'h01:   register_data = {31'd0, copy_busy};
        8'h02:   register_data = {27'd0, tx_error};
        8'h03:   register_data = tx_queued;
        8'h04:   register_data = tx_refused;
        8'h05:   register_data = tx_dropped;
        8'h08:   register_data = {2'd0, ptp_free[0], 2'd0, host_free[0]};
        8'h09:   register_data = {2'd0, ptp_free[1], 2'd0, host_free[1]};
        8'h10:   register_data = {28'd0, rx_head_valid, window == WINDOW_COPY, window == WINDOW_READY};
        8'h11:   register_data = {11'd0, window_meta[3], window_meta[2:0], window_port, 5'd0, window_bytes};
        8'h12:   register_data = {16'd0, window_meta[19:4]};
        8'h13:   register_data = {16'd0, window_meta[97:82]};
        8'h14:   register_data = window_meta[81:50];
        8'h15:   register_data = {2'd0, window_meta[49:20]};
        8'h18:   register_data = rx_frames[0];
        8'h19:   register_data = rx_frames[1];
        8'h1A:   register_data = rx_overflow[0];
        8'h1B:   register_data = rx_overflow[1];
        default: ;
      endcase
      if (window != WINDOW_READY && reg_addr[7:0] inside {8'h11, 8'h12, 8'h13, 8'h14, 8'h15}) register_data = '0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready   <= 1'b0;
      window_wait <= 1'b0;
    end else begin
      reg_ready   <= (access && !window_read) || window_wait;
      window_wait <= window_read;
    end
  end

  always_ff @(posedge clk) begin
    if (window_read) begin
      read_index <= reg_addr[8:0];
      read_ready <= window == WINDOW_READY;
    end
    if (access && !window_read)      reg_rdata  <= (register_range && !reg_write) ? register_data : '0;
    else if (window_wait)            reg_rdata  <= window_data[31:0] & window_mask;
  end

endmodule
