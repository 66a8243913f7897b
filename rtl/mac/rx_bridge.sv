// Receive bridge: receive words from a port's rx domain to the core domain.
module rx_bridge
  import aoip_pkg::*;
(
  // RX DOMAIN
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  rx_word_t    in_word,
  output logic        in_up,            // the crossing runs
  input  logic        in_dropped,       // a frame dropped while the crossing is down
  output logic [23:0] count,            // stamp counter

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        out_valid,
  input  logic        out_ready,
  output rx_word_t    out_word,
  output logic        out_abort,        // one cycle, the open frame will not be completed
  output logic        rx_up,
  output logic [23:0] stamp_now,
  output logic [15:0] frames_cut,
  output logic [15:0] frames_overflow,

  // COUNTER EVENTS
  output logic        event_good,
  output logic        event_fcs,
  output logic        event_runt,
  output logic        event_oversize,
  output logic        event_rx_er,
  output logic        event_cut,
  output logic [3:0]  event_overflow,
  output logic [5:0]  event_reset_drops,
  output logic [3:0]  event_down_drops
);

  localparam int DEPTH = 32;

  // CROSSING
  // Each RX_FIRST is a marked word, so the frames left in the bridge at an rx reset can be
  // counted. The marks are not used for anything else in this direction.
  logic       fifo_valid;
  logic       fifo_ready;
  logic       fifo_flush;
  logic [5:0] fifo_marks_pending;
  logic       write_alive;

  cdc_fifo #(.WIDTH ($bits(rx_word_t)), .DEPTH (DEPTH)) u_fifo (
    .wr_clk           (clk_rx),
    .wr_rst_n         (rst_rx_n),
    .wr_valid         (in_valid),
    .wr_ready         (in_ready),
    .wr_data          (in_word),
    .wr_mark          (in_word.kind == RX_FIRST),
    .wr_up            (in_up),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_flush         (),
    .wr_marks_pending (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk           (clk_core),
    .rd_rst_n         (rst_core_n),
    .rd_valid         (fifo_valid),
    .rd_ready         (fifo_ready),
    .rd_data          (out_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_mark          (),
    .rd_words         (),
    .rd_marks         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_up            (rx_up),
    .rd_flush         (fifo_flush),
    .rd_marks_pending (fifo_marks_pending),
    .rd_write_alive   (write_alive)
  );

  // After an rx reset the core side reads on for two or three cycles, words written before
  // the reset, and then stops with rx_up low.
  assign out_valid  = fifo_valid;
  assign fifo_ready = out_ready;

  // STAMP COUNTER
  stamp_counter u_stamp (
    .clk_port      (clk_rx),
    .rst_port_n    (rst_rx_n),
    .count         (count),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .count_at_core (stamp_now)
  );

  // OPEN FRAME
  logic take;
  logic take_status;
  logic frame_open;

  assign take        = out_valid && out_ready;
  assign take_status = take && out_word.kind == RX_STATUS;
  assign out_abort   = frame_open && !rx_up;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)                           frame_open <= 1'b0;
    else if (!rx_up || take_status)            frame_open <= 1'b0;
    else if (take && out_word.kind == RX_FIRST) frame_open <= 1'b1;
  end

  // COUNTERS
  // The status bits are registered first, so the adders do not follow the FIFO read.
  // An overflowed frame (bit 3) counts only as overflow, whatever else its status says.
  logic       status_taken;
  logic [7:0] status_bits;
  logic [3:0] overflowed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_taken      <= 1'b0;
      event_cut         <= 1'b0;
      event_reset_drops <= '0;
    end else begin
      status_taken      <= take_status;
      event_cut         <= out_abort;
      event_reset_drops <= fifo_flush ? fifo_marks_pending : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_status) status_bits <= out_word.data[31:24];
  end

  assign event_good     = status_taken && status_bits[7:3] == '0;
  assign event_fcs      = status_taken && status_bits[7] && !status_bits[3];
  assign event_runt     = status_taken && status_bits[6] && !status_bits[3];
  assign event_oversize = status_taken && status_bits[5] && !status_bits[3];
  assign event_rx_er    = status_taken && status_bits[4] && !status_bits[3];
  assign overflowed     = status_taken ? 4'(status_bits[3]) + 4'(status_bits[2:0]) : 4'd0;
  assign event_overflow = overflowed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frames_cut      <= '0;
      frames_overflow <= '0;
    end else begin
      if (out_abort) frames_cut <= frames_cut + 1'b1;
      frames_overflow <= frames_overflow + 16'(overflowed);
    end
  end

  // DROPPED WHILE DOWN
  // mac_rx drops a frame whose SFD comes while the crossing is down. The rx side counts the
  // drops in a gray count unless it sees the core in reset, when the count is held at zero,
  // because the core's counters restart with it. The count crosses through three flops, one
  // more than the rx side's alive flag, so the core side stops taking steps before the count's
  // return to zero at an rx reset arrives, and counts from zero again once the rx side is back.
  logic       core_out_of_reset;
  logic       core_running;
  logic [3:0] down_count;
  logic [3:0] down_gray;
  logic [3:0] down_gray_at_core;
  logic [3:0] down_count_at_core;
  logic [3:0] down_taken;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_out_of_reset <= 1'b0;
    else             core_out_of_reset <= 1'b1;
  end

  // Reset to not running. A count that rose before the rx side saw the core in reset and
  // fell again could otherwise reach a core just out of reset as a step back.
  sync_bit #(.RESET_VALUE (1'b0)) u_core_running (
    .clk (clk_rx), .rst_n (rst_rx_n), .d (core_out_of_reset), .q (core_running)
  );

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      down_count <= '0;
      down_gray  <= '0;
    end else if (!core_running) begin
      down_count <= '0;
      down_gray  <= '0;
    end else if (in_dropped) begin
      down_count <= down_count + 1'b1;
      down_gray  <= (down_count + 1'b1) ^ ((down_count + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH (4), .STAGES (3)) u_down (
    .clk (clk_core), .rst_n (rst_core_n), .d (down_gray), .q (down_gray_at_core)
  );

  for (genvar i = 0; i < 4; i++) begin : g_down_binary
    assign down_count_at_core[i] = ^(down_gray_at_core >> i);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      down_taken       <= '0;
      event_down_drops <= '0;
    end else if (!write_alive) begin
      down_taken       <= '0;
      event_down_drops <= '0;
    end else begin
      down_taken       <= down_count_at_core;
      event_down_drops <= down_count_at_core - down_taken;
    end
  end

endmodule
