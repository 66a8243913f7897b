// Packet engine: builds RTP frames for two jobs at a time into its four frame buffers.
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
  output logic [ENGINE_BUFFERS-1:0]         frame_ready,
  output logic [ENGINE_BUFFERS-1:0][10:0]   frame_length,
  input  logic [ENGINE_BUFFERS-1:0][8:0]    buf_rd_addr,
  output logic [ENGINE_BUFFERS-1:0][31:0]   buf_rd_data,
  input  logic [ENGINE_BUFFERS-1:0]         buffer_release
);

  // BUFFERS
  // A buffer is held from the hand-over of its job until the egress
  // releases it.
  logic                          running;              // out of reset for a whole cycle
  logic [ENGINE_BUFFERS-1:0]     held;
  logic [ENGINE_BUFFERS-1:0]     sealed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // GATHER CONTEXTS
  // A job holds a context from hand-over until its frame is ready, so a
  // built frame waiting for the line keeps its buffer and frees the context.
  // A new job takes context 0 when that is free.
  logic [ENGINE_JOBS-1:0]                     context_busy;
  logic [ENGINE_JOBS-1:0][ENGINE_BUFFERS-1:0] context_target;   // the context's buffer, one-hot
  logic [ENGINE_JOBS-1:0]                     context_ready;
  logic [ENGINE_JOBS-1:0][10:0]               context_length;
  logic [ENGINE_JOBS-1:0]                     start;
  engine_job_t [ENGINE_JOBS-1:0]              context_job;
  logic [ENGINE_JOBS-1:0][47:0]               context_mac;
  logic [ENGINE_JOBS-1:0][31:0]               context_ip;
  logic                                       accept;
  logic                                       next_context;

  assign job_ready    = running && !held[job.buffer] && !(&context_busy);
  assign accept       = job_valid && job_ready;
  assign next_context = context_busy[0];

  for (genvar c = 0; c < ENGINE_JOBS; c++) begin : g_context
    logic take;

    assign take = accept && (next_context == 1'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_busy[c]   <= 1'b0;
        context_target[c] <= '0;
        start[c]          <= 1'b0;
      end else begin
        start[c] <= take;
        if (take) begin
          context_busy[c]   <= 1'b1;
          context_target[c] <= ENGINE_BUFFERS'(1) << job.buffer;
        end else if (context_ready[c]) begin
          context_busy[c]   <= 1'b0;
          context_target[c] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        context_job[c] <= job;
        context_mac[c] <= port_mac[job.cfg.port];
        context_ip[c]  <= port_ip[job.cfg.port];
      end
    end
  end

  // GATHER
  logic                   sample_valid;
  logic                   sample_context;
  logic                   sample_last;
  logic [SAMPLE_BITS-1:0] sample_data;

  engine_gather u_gather (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .job            (context_job),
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
    .sample_context (sample_context),
    .sample_last    (sample_last),
    .sample_data    (sample_data)
  );

  // FRAME BUILD
  logic [ENGINE_JOBS-1:0]       context_write;
  logic [ENGINE_JOBS-1:0][8:0]  context_address;
  logic [ENGINE_JOBS-1:0][31:0] context_data;

  for (genvar c = 0; c < ENGINE_JOBS; c++) begin : g_build
    engine_frame u_frame (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (start[c]),
      .job            (context_job[c]),
      .source_mac     (context_mac[c]),
      .source_ip      (context_ip[c]),
      .sample_valid   (sample_valid && (sample_context == 1'(c))),
      .sample_last    (sample_last),
      .sample_data    (sample_data),
      .frame_ready    (context_ready[c]),
      .frame_length   (context_length[c]),
      .buffer_write   (context_write[c]),
      .buffer_address (context_address[c]),
      .buffer_data    (context_data[c])
    );
  end

  // FRAME BUFFERS
  // At most one context targets a buffer, so its write port and its ready
  // report are a plain select between the two.
  for (genvar b = 0; b < ENGINE_BUFFERS; b++) begin : g_buffer
    logic        from_one;
    logic        write;
    // verilator lint_off UNUSEDSIGNAL
    // Bits 35:32 of a buffer word are not used.
    logic [35:0] read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign from_one        = context_target[1][b];
    assign write           = (context_write[0] && context_target[0][b]) || (context_write[1] && from_one);
    assign frame_ready[b]  = (context_ready[0] && context_target[0][b]) || (context_ready[1] && from_one);
    assign frame_length[b] = from_one ? context_length[1] : context_length[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[b]   <= 1'b0;
        sealed[b] <= 1'b0;
      end else begin
        if (accept && job.buffer == 2'(b)) held[b] <= 1'b1;
        else if (buffer_release[b] && sealed[b]) held[b] <= 1'b0;
        if (frame_ready[b])         sealed[b] <= 1'b1;
        else if (buffer_release[b]) sealed[b] <= 1'b0;
      end
    end

    ram_sdp_512x36 u_buffer (
      .clk   (clk),
      .write (write),
      .waddr (from_one ? context_address[1] : context_address[0]),
      .wdata ({4'h0, from_one ? context_data[1] : context_data[0]}),
      .read  (1'b1),
      .raddr (buf_rd_addr[b]),
      .rdata (read_data)
    );

    assign buf_rd_data[b] = read_data[31:0];
  end

endmodule
