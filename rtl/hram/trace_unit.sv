// Trace unit: capture, crossings, registers and the HyperRAM controller.
module trace_unit
  import aoip_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 15000
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_hram,
  input  logic                      clk_hram90,
  input  logic                      rst_hram_n,

  // REGISTER BUS
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata,

  // TAP
  input  logic [NUM_PORTS-1:0]      tap_valid,
  input  logic [NUM_PORTS-1:0]      tap_ready,
  input  tx_word_t [NUM_PORTS-1:0]  tap_word,
  input  logic [NUM_PORTS-1:0]      tap_frame_start,
  input  logic [NUM_PORTS-1:0][1:0] tap_frame_class,
  input  logic [47:0]               wc_seconds,
  input  logic [29:0]               wc_nanoseconds,

  output logic [2:0]                irq_events,

  // HYPERRAM PINS
  output logic                      hr_ck,
  output logic                      hr_ck_n,
  output logic                      hr_cs_n,
  output logic                      hr_reset_n,
  output logic                      hr_rwds_o,
  output logic                      hr_rwds_oe,
  input  logic                      hr_rwds_i,
  output logic [7:0]                hr_dq_o,
  output logic                      hr_dq_oe,
  input  logic [7:0]                hr_dq_i
);

  // CAPTURE
  logic        arm, stop, port_select;
  logic        hram_ready;
  logic [21:0] written_words;
  logic        stream_valid, stream_ready, stream_mark;
  logic [31:0] stream_data;
  logic        armed, running, full, overflow, lost, started, urgent;
  logic [31:0] dropped, records;
  logic [3:0]  captures;
  logic        capture_end, first_drop;

  trace_capture u_capture (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .arm             (arm),
    .stop            (stop),
    .port_select     (port_select),
    .hram_ready      (hram_ready),
    .written_words   (written_words),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_word        (tap_word),
    .tap_frame_start (tap_frame_start),
    .tap_frame_class (tap_frame_class),
    .wc_seconds      (wc_seconds[31:0]),
    .wc_nanoseconds  (wc_nanoseconds),
    .out_valid       (stream_valid),
    .out_ready       (stream_ready),
    .out_data        (stream_data),
    .out_mark        (stream_mark),
    .armed           (armed),
    .running         (running),
    .full            (full),
    .overflow        (overflow),
    .lost            (lost),
    .dropped         (dropped),
    .records         (records),
    .started         (started),
    .captures        (captures),
    .urgent          (urgent),
    .capture_end     (capture_end),
    .first_drop      (first_drop)
  );

  // REGISTERS
  logic        stream_up;
  logic        status_valid_core, status_up;
  logic [20:0] status_data_core;
  logic        request_valid_core, request_ready_core;
  logic [25:0] request_data_core;
  logic        data_valid_core;
  logic [31:0] data_word_core;

  trace_regs u_regs (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata),
    .arm           (arm),
    .stop          (stop),
    .port_select   (port_select),
    .armed         (armed),
    .running       (running),
    .full          (full),
    .overflow      (overflow),
    .lost          (lost),
    .dropped       (dropped),
    .records       (records),
    .started       (started),
    .captures      (captures),
    .capture_end   (capture_end),
    .first_drop    (first_drop),
    .hram_ready    (hram_ready),
    .written_words (written_words),
    .stream_up     (stream_up),
    .status_valid  (status_valid_core),
    .status_up     (status_up),
    .status_data   (status_data_core),
    .request_valid (request_valid_core),
    .request_ready (request_ready_core),
    .request_data  (request_data_core),
    .data_valid    (data_valid_core),
    .data_word     (data_word_core),
    .irq_events    (irq_events)
  );

  // CROSSINGS
  logic        stream_valid_hram, stream_ready_hram, stream_mark_hram;
  logic [31:0] stream_data_hram;
  logic [6:0]  stream_words_hram;
  logic        urgent_hram;
  logic        request_valid_hram;
  logic [25:0] request_data_hram;
  logic        data_valid_hram, data_ready_hram;
  logic [31:0] data_word_hram;
  logic        status_valid_hram, status_ready_hram;
  logic [20:0] status_data_hram;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH (32), .DEPTH (64)) u_stream (
    .wr_clk           (clk_core),
    .wr_rst_n         (rst_core_n),
    .wr_valid         (stream_valid),
    .wr_ready         (stream_ready),
    .wr_data          (stream_data),
    .wr_mark          (stream_mark),
    .wr_up            (stream_up),
    .wr_flush         (),
    .wr_marks_pending (),
    .rd_clk           (clk_hram),
    .rd_rst_n         (rst_hram_n),
    .rd_valid         (stream_valid_hram),
    .rd_ready         (stream_ready_hram),
    .rd_data          (stream_data_hram),
    .rd_mark          (stream_mark_hram),
    .rd_words         (stream_words_hram),
    .rd_marks         (),
    .rd_up            (),
    .rd_flush         (),
    .rd_marks_pending (),
    .rd_write_alive   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A hint for ordering reads behind writes. Any value is safe, so a plain
  // two-flop synchronizer suffices however often it changes.
  sync_bit u_urgent (.clk (clk_hram), .rst_n (rst_hram_n), .d (urgent), .q (urgent_hram));

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH (26)) u_request (
    .clk_src   (clk_core),
    .rst_src_n (rst_core_n),
    .src_valid (request_valid_core),
    .src_data  (request_data_core),
    .src_ready (request_ready_core),
    .clk_dst   (clk_hram),
    .rst_dst_n (rst_hram_n),
    .dst_valid (request_valid_hram),
    .dst_data  (request_data_hram),
    .dst_ready ()
  );

  cdc_handshake #(.WIDTH (32)) u_data (
    .clk_src   (clk_hram),
    .rst_src_n (rst_hram_n),
    .src_valid (data_valid_hram),
    .src_data  (data_word_hram),
    .src_ready (data_ready_hram),
    .clk_dst   (clk_core),
    .rst_dst_n (rst_core_n),
    .dst_valid (data_valid_core),
    .dst_data  (data_word_core),
    .dst_ready ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_handshake #(.WIDTH (21)) u_status (
    .clk_src   (clk_hram),
    .rst_src_n (rst_hram_n),
    .src_valid (status_valid_hram),
    .src_data  (status_data_hram),
    .src_ready (status_ready_hram),
    .clk_dst   (clk_core),
    .rst_dst_n (rst_core_n),
    .dst_valid (status_valid_core),
    .dst_data  (status_data_core),
    .dst_ready (status_up)
  );

  // HYPERRAM
  hyperram_ctrl #(.POWER_UP_CYCLES (POWER_UP_CYCLES)) u_ctrl (
    .clk_hram      (clk_hram),
    .clk_hram90    (clk_hram90),
    .rst_n         (rst_hram_n),
    .in_valid      (stream_valid_hram),
    .in_ready      (stream_ready_hram),
    .in_data       (stream_data_hram),
    .in_mark       (stream_mark_hram),
    .in_words      (stream_words_hram),
    .urgent        (urgent_hram),
    .request_valid (request_valid_hram),
    .request_data  (request_data_hram),
    .data_valid    (data_valid_hram),
    .data_ready    (data_ready_hram),
    .data_word     (data_word_hram),
    .status_valid  (status_valid_hram),
    .status_ready  (status_ready_hram),
    .status_data   (status_data_hram),
    .hr_ck         (hr_ck),
    .hr_ck_n       (hr_ck_n),
    .hr_cs_n       (hr_cs_n),
    .hr_reset_n    (hr_reset_n),
    .hr_rwds_o     (hr_rwds_o),
    .hr_rwds_oe    (hr_rwds_oe),
    .hr_rwds_i     (hr_rwds_i),
    .hr_dq_o       (hr_dq_o),
    .hr_dq_oe      (hr_dq_oe),
    .hr_dq_i       (hr_dq_i)
  );

  // Only the low 32 bits of the seconds are recorded.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^wc_seconds[47:32];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
