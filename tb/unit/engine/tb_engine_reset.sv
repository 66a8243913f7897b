// Four-state check that no control output of the engine or the egress is unknown after reset.
module tb_engine_reset;
  import aoip_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // IDLE INPUTS
  // With +unknown_job the job record is left unknown, which must show.
  engine_job_t                 job;
  logic [NUM_PORTS-1:0][47:0]  port_mac = '0;
  logic [NUM_PORTS-1:0][31:0]  port_ip = '0;
  egress_token_t               token = '0;
  logic [NUM_BUFFERS-1:0][31:0] buf_rd_data = '0;

  // ENGINE OUTPUTS
  logic                        job_ready;
  logic                        rd_req_valid;
  logic [7:0]                  rd_req_channel;
  logic [6:0]                  rd_req_index;
  logic                        rd_req_port;
  logic [7:0]                  rd_req_order;
  logic [ENGINE_BUFFERS-1:0]   frame_ready;
  logic [ENGINE_BUFFERS-1:0][10:0] frame_length;
  logic [ENGINE_BUFFERS-1:0][31:0] engine_rd_data;

  // EGRESS OUTPUTS
  logic [NUM_BUFFERS-1:0][8:0] buf_rd_addr;
  logic [NUM_BUFFERS-1:0]      buffer_release;
  logic                        tx_valid;
  tx_word_t                    tx_word;
  logic                        started_valid;
  logic [7:0]                  started_flow;
  logic                        discarded_valid;
  logic [7:0]                  discarded_flow;
  logic                        late;

  packet_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (1'b0),
    .job_ready      (job_ready),
    .job            (job),
    .port_mac       (port_mac),
    .port_ip        (port_ip),
    .audio_valid    (1'b1),
    .valid_from     (32'd0),
    .written_mc     (32'd0),
    .rd_req_valid   (rd_req_valid),
    .rd_req_channel (rd_req_channel),
    .rd_req_index   (rd_req_index),
    .rd_req_port    (rd_req_port),
    .rd_req_order   (rd_req_order),
    .rd_req_ready   (1'b1),
    .rd_rsp_valid   (1'b0),
    .rd_rsp_data    (24'd0),
    .frame_ready    (frame_ready),
    .frame_length   (frame_length),
    .buf_rd_addr    ('0),
    .buf_rd_data    (engine_rd_data),
    .buffer_release ('0)
  );

  audio_egress u_egress (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .token_valid           (1'b0),
    .token                 (token),
    .frame_ready           ('0),
    .frame_length          ('0),
    .buf_rd_addr           (buf_rd_addr),
    .buf_rd_data           (buf_rd_data),
    .buffer_release        (buffer_release),
    .tx_valid              (tx_valid),
    .tx_ready              (1'b1),
    .tx_word               (tx_word),
    .port_up               (1'b1),
    .bridge_reset          (1'b0),
    .line_delay            (10'd0),
    .tick                  (1'b0),
    .tick_jump             (1'b0),
    .media_count           (32'd0),
    .frame_started_valid   (started_valid),
    .frame_started_flow    (started_flow),
    .frame_discarded_valid (discarded_valid),
    .frame_discarded_flow  (discarded_flow),
    .frame_late            (late)
  );

  // CHECK
  int passed = 0;
  int failed = 0;

  initial begin
    if (!$test$plusargs("unknown_job")) job = '0;
    for (int i = 0; i < 53; i++) begin
      @(negedge clk);
      if (i == 3) rst_n = 1'b1;
      // Icarus 13 reports a concatenation of these as unknown while every
      // part is known, so each output is tested alone.
      if ($isunknown(job_ready) || $isunknown(rd_req_valid) || $isunknown(frame_ready)
          || $isunknown(buf_rd_addr) || $isunknown(buffer_release) || $isunknown(tx_valid)
          || $isunknown(started_valid) || $isunknown(discarded_valid) || $isunknown(late)) begin
        failed++;
        if (failed <= 5) $display("FAIL unknown control output at %0t", $time);
      end else begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset check failed");
    $finish;
  end

endmodule
