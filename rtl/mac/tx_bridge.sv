// Transmit bridge: frame words from the core domain to the tx domain.
module tx_bridge
  import aoip_pkg::*;
(
  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  tx_word_t    in_word,
  output logic        tx_up,            // the crossing runs, both domains out of reset
  output logic [15:0] dropped_frames,   // frames lost to a tx reset, saturating

  // TX DOMAIN
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic        out_valid,
  input  logic        out_ready,
  output tx_word_t    out_word,
  output logic        out_start         // the head frame may start
);

  localparam int DEPTH       = 32;
  localparam int START_WORDS = 16;

  // CROSSING
  logic       flush;
  logic [5:0] frames_pending;
  logic [5:0] words_present;
  logic [5:0] frames_present;

  cdc_fifo #(.WIDTH ($bits(tx_word_t)), .DEPTH (DEPTH)) u_fifo (
    .wr_clk           (clk_core),
    .wr_rst_n         (rst_core_n),
    .wr_valid         (in_valid),
    .wr_ready         (in_ready),
    .wr_data          (in_word),
    .wr_mark          (in_word.eop),
    .wr_up            (tx_up),
    .wr_flush         (flush),
    .wr_marks_pending (frames_pending),
    .rd_clk           (clk_tx),
    .rd_rst_n         (rst_tx_n),
    .rd_valid         (out_valid),
    .rd_ready         (out_ready),
    .rd_data          (out_word),
    // Frame ends are counted inside the FIFO, so the mark of each word is not needed here.
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_mark          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_words         (words_present),
    .rd_marks         (frames_present),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_up            (),
    .rd_flush         (),
    .rd_marks_pending (),
    .rd_write_alive   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // START RULE
  // The bridge fills at 200 MB/s and the MAC drains at 125 MB/s, so a frame started with
  // 16 words in hand never runs dry.
  assign out_start = (frames_present != '0) || (words_present >= 6'(START_WORDS));

  // DROPPED FRAMES
  // A flush loses every frame whose end was not yet read out, and the frame being written.
  // Words taken in the two or three cycles before the core side sees a tx reset are among
  // them.
  logic        frame_open;
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_frames} + 17'(frames_pending) + 17'(frame_open);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open     <= 1'b0;
      dropped_frames <= '0;
    end else begin
      if (flush) begin
        frame_open     <= 1'b0;
        dropped_frames <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end else if (in_valid && in_ready) begin
        if (in_word.eop)      frame_open <= 1'b0;
        else if (in_word.sop) frame_open <= 1'b1;
      end
    end
  end

  // CHECKS
  // No word crosses while its own domain is in reset, nor from the fourth own edge after the
  // far reset asserted. The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       settled_clk_core;
  logic       settled_clk_tx;
  logic [1:0] tx_reset_edges;
  logic [1:0] core_reset_edges;

  settle_counter u_settle_core (.clk (clk_core), .settled (settled_clk_core));
  settle_counter u_settle_tx   (.clk (clk_tx),   .settled (settled_clk_tx));

  initial tx_reset_edges   = '0;
  initial core_reset_edges = '0;

  always_ff @(posedge clk_core) begin
    if (settled_clk_core && in_valid && in_ready) begin
      assert (rst_core_n) else $error("tx_bridge: word taken while the core domain is in reset");
      assert (rst_tx_n || tx_reset_edges != 2'd3) else $error("tx_bridge: word taken four edges into a tx reset");
    end
    tx_reset_edges <= rst_tx_n ? 2'd0 : tx_reset_edges + 2'(tx_reset_edges != 2'd3);
  end

  always_ff @(posedge clk_tx) begin
    if (settled_clk_tx && out_valid && out_ready) begin
      assert (rst_tx_n) else $error("tx_bridge: word sent while the tx domain is in reset");
      assert (rst_core_n || core_reset_edges != 2'd3) else $error("tx_bridge: word sent four edges into a core reset");
    end
    core_reset_edges <= rst_core_n ? 2'd0 : core_reset_edges + 2'(core_reset_edges != 2'd3);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
