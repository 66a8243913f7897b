// Sample gather for the two jobs in progress of a packet engine through one crossbar read port.
module engine_gather
  import aoip_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // JOBS
  input  logic [1:0]             start,          // job registered in its context last cycle
  // verilator lint_off UNUSEDSIGNAL
  // Only the gather fields of the job record are used here.
  input  engine_job_t [1:0]      job,
  // verilator lint_on UNUSEDSIGNAL

  // SAMPLE WRITER
  input  logic                   audio_valid,
  input  logic [31:0]            valid_from,
  input  logic [31:0]            written_mc,

  // CROSSBAR READ PORT
  output logic                   rd_req_valid,
  output logic [7:0]             rd_req_channel,
  output logic [6:0]             rd_req_index,
  output logic                   rd_req_port,
  output logic [7:0]             rd_req_order,
  input  logic                   rd_req_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Responses are aligned by the fixed latency, so rd_rsp_valid is not used. The unit
  // testbench compares it with the alignment tag.
  input  logic                   rd_rsp_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SAMPLE_BITS-1:0] rd_rsp_data,

  // SAMPLES IN FRAME ORDER
  output logic                   sample_valid,
  output logic                   sample_context,
  output logic                   sample_last,
  output logic [SAMPLE_BITS-1:0] sample_data
);

  // CONTEXT COUNTERS
  logic [1:0]       active;
  logic [1:0][5:0]  sample_index;                // k, sample within the packet
  logic [1:0][2:0]  position;                    // j, channel position
  logic [1:0][31:0] sample_mc;                   // first_mc + k

  logic [1:0]       below_valid;
  logic [1:0]       written;
  logic [1:0]       zero;                        // sent as zero without a read
  logic [1:0]       can_issue;
  logic [1:0]       last_of_job;
  logic [1:0][7:0]  channel;

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 32'sd0;
  endfunction

  // While audio_valid is low written_mc holds the last frame before the
  // loss, so a sample not yet written then will not come in this count. It
  // is sent as zero at once, and a job in flight at a loss or a jump ends
  // without waiting for the resume.
  for (genvar s = 0; s < 2; s++) begin : g_check
    logic [63:0] map;

    assign map            = job[s].cfg.channel_map;
    assign channel[s]     = map[8*position[s] +: 8];
    assign below_valid[s] = earlier(sample_mc[s], valid_from);
    assign written[s]     = !earlier(written_mc, sample_mc[s]);
    assign zero[s]        = below_valid[s] || (!audio_valid && !written[s]);
    assign can_issue[s]   = active[s] && (zero[s] || written[s]);
    assign last_of_job[s] = (sample_index[s] == job[s].cfg.packet_time - 6'd1)
                         && ({1'b0, position[s]} == job[s].cfg.channels - 4'd1);
  end

  // CONTEXT CHOICE
  // The older job goes first whenever both can proceed.
  logic       one_older;
  logic       issue;
  logic       issue_context;

  assign one_older        = earlier({job[1].order, 24'd0}, {job[0].order, 24'd0});
  assign issue_context    = can_issue[1] && (!can_issue[0] || one_older);

  // REQUEST QUEUE
  // Two entries, so that issuing depends only on the registered count and
  // never on rd_req_ready, which the crossbar forms in the same cycle. A
  // zero sample takes an entry like a read but never reaches the crossbar,
  // so it keeps its place among the reads of its job.
  typedef struct packed {
    logic       zero;
    logic       job_context;
    logic       last;
    logic [7:0] channel;
    logic [6:0] index;
    logic       port;
    logic [7:0] order;
  } request_t;

  request_t [1:0] queue;
  logic     [1:0] count;                         // entries held, 0 to 2
  request_t       head;
  request_t       incoming;
  logic           request_accept;
  logic           push;
  logic           pop;

  assign head           = queue[0];
  assign request_accept = count != 2'd0 && (head.zero || rd_req_ready);
  assign issue          = count != 2'd2 && (can_issue != 2'b00);
  assign push           = issue;
  assign pop            = request_accept;

  assign incoming.zero        = zero[issue_context];
  assign incoming.job_context = issue_context;
  assign incoming.last        = last_of_job[issue_context];
  assign incoming.channel     = issue_context ? channel[1] : channel[0];
  assign incoming.index       = issue_context ? sample_mc[1][6:0] : sample_mc[0][6:0];
  assign incoming.port        = issue_context ? job[1].cfg.port : job[0].cfg.port;
  assign incoming.order       = issue_context ? job[1].order : job[0].order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else        count <= count + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    case ({push, pop})
      2'b10: queue[count[0]] <= incoming;
      2'b01: queue[0]        <= queue[1];
      2'b11: queue[0]        <= incoming;    // a push needs count below two, so the head leaves
      default: ;
    endcase
  end

  assign rd_req_valid   = count != 2'd0 && !head.zero;
  assign rd_req_channel = head.channel;
  assign rd_req_index   = head.index;
  assign rd_req_port    = head.port;
  assign rd_req_order   = head.order;

  // COUNTER ADVANCE
  for (genvar s = 0; s < 2; s++) begin : g_context
    logic step;

    assign step = issue && (issue_context == 1'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
      end else if (start[s]) begin
        active[s] <= 1'b1;
      end else if (step && last_of_job[s]) begin
        active[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start[s]) begin
        sample_index[s] <= '0;
        position[s]     <= '0;
        sample_mc[s]    <= job[s].first_mc;
      end else if (step) begin
        if ({1'b0, position[s]} == job[s].cfg.channels - 4'd1) begin
          position[s]     <= '0;
          sample_index[s] <= sample_index[s] + 6'd1;
          sample_mc[s]    <= sample_mc[s] + 32'd1;
        end else begin
          position[s]     <= position[s] + 3'd1;
        end
      end
    end
  end

  // RESPONSE ALIGNMENT
  logic [XBAR_READ_LATENCY-1:0] tag_valid;
  logic [XBAR_READ_LATENCY-1:0] tag_zero;
  logic [XBAR_READ_LATENCY-1:0] tag_context;
  logic [XBAR_READ_LATENCY-1:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= '0;
      sample_valid <= 1'b0;
    end else begin
      tag_valid    <= {tag_valid[XBAR_READ_LATENCY-2:0], request_accept};
      sample_valid <= tag_valid[XBAR_READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_zero       <= {tag_zero[XBAR_READ_LATENCY-2:0], head.zero};
    tag_context    <= {tag_context[XBAR_READ_LATENCY-2:0], head.job_context};
    tag_last       <= {tag_last[XBAR_READ_LATENCY-2:0], head.last};
    sample_context <= tag_context[XBAR_READ_LATENCY-1];
    sample_last    <= tag_last[XBAR_READ_LATENCY-1] && tag_valid[XBAR_READ_LATENCY-1];
    sample_data    <= tag_zero[XBAR_READ_LATENCY-1] ? '0 : rd_rsp_data;
  end

endmodule
