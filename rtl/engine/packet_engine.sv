// Packet engine: builds RTP frames for two jobs at a time in its two frame buffers.
module packet_engine
  import aoip_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // JOB HAND-OVER
  input  logic                              job_valid,
  output logic                              job_ready,
  input  engine_job_t                       job,

  // PORT REGISTERS
  input  logic [NUM_PORTS-1:0][47:0]        port_mac,
  input  logic [NUM_PORTS-1:0][31:0]        port_ip,

  // SAMPLE WRITER
  input  logic                              audio_valid,
  input  logic [31:0]                       valid_from,
  input  logic [31:0]                       written_mc,

  // CROSSBAR READ PORT
  output logic                              rd_req_valid,
  output logic [7:0]                        rd_req_channel,
  output logic [6:0]                        rd_req_index,
  output logic                              rd_req_port,
  output logic [7:0]                        rd_req_order,
  input  logic                              rd_req_ready,
  input  logic                              rd_rsp_valid,
  input  logic [SAMPLE_BITS-1:0]            rd_rsp_data,

  // FRAME BUFFERS
  output logic [1:0]                        frame_ready,
  output logic [1:0][10:0]                  frame_length,
  input  logic [1:0][8:0]                   buf_rd_addr,
  output logic [1:0][31:0]                  buf_rd_data,
  input  logic [1:0]                        buffer_release
);

  // JOB SLOTS
  // A job is held in the slot of its buffer from hand-over until the
  // egress releases the buffer.
  logic                    running;              // out of reset for a whole cycle
  logic [1:0]              busy;
  logic [1:0]              sealed;
  logic [1:0]              start;
  logic                    accept;
  engine_job_t [1:0]       slot_job;
  logic [1:0][47:0]        slot_mac;
  logic [1:0][31:0]        slot_ip;

  assign job_ready = running && !busy[job.buffer];
  assign accept    = job_valid && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic take;

    assign take = accept && (job.buffer == 1'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[s]   <= 1'b0;
        sealed[s] <= 1'b0;
        start[s]  <= 1'b0;
      end else begin
        start[s] <= take;
        if (take) begin
          busy[s] <= 1'b1;
        end else if (buffer_release[s] && sealed[s]) begin
          busy[s] <= 1'b0;
        end
        if (frame_ready[s])         sealed[s] <= 1'b1;
        else if (buffer_release[s]) sealed[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        slot_job[s] <= job;
        slot_mac[s] <= port_mac[job.cfg.port];
        slot_ip[s]  <= port_ip[job.cfg.port];
      end
    end
  end

  // GATHER
  logic                   sample_valid;
  logic                   sample_slot;
  logic                   sample_last;
  logic [SAMPLE_BITS-1:0] sample_data;

  engine_gather u_gather (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .job            (slot_job),
    .audio_valid    (audio_valid),
    .valid_from     (valid_from),
    .written_mc     (written_mc),
    .rd_req_valid   (rd_req_valid),
    .rd_req_channel (rd_req_channel),
    .rd_req_index   (rd_req_index),
    .rd_req_port    (rd_req_port),
    .rd_req_order   (rd_req_order),
    .rd_req_ready   (rd_req_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_last    (sample_last),
    .sample_data    (sample_data)
  );

  // FRAME BUFFERS
  for (genvar s = 0; s < 2; s++) begin : g_frame
    engine_frame u_frame (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start[s]),
      .job          (slot_job[s]),
      .source_mac   (slot_mac[s]),
      .source_ip    (slot_ip[s]),
      .sample_valid (sample_valid && (sample_slot == 1'(s))),
      .sample_last  (sample_last),
      .sample_data  (sample_data),
      .frame_ready  (frame_ready[s]),
      .frame_length (frame_length[s]),
      .buf_rd_addr  (buf_rd_addr[s]),
      .buf_rd_data  (buf_rd_data[s])
    );
  end

endmodule
