// IPv4 header checksum and running UDP checksum of one frame buffer.
module engine_checksum
  import aoip_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // HEADER FIELDS, STABLE DURING THE JOB
  // verilator lint_off UNUSEDSIGNAL
  // Only the header fields of the job record are summed.
  input  engine_job_t            job,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]            source_ip,
  input  logic [15:0]            ip_length,
  input  logic [15:0]            udp_length,

  // PAYLOAD
  input  logic                   clear,
  input  logic                   sample_valid,
  input  logic                   sample_odd,     // sample starts on an odd payload byte
  input  logic [SAMPLE_BITS-1:0] sample_data,
  input  logic                   finish,         // cycle after the last sample

  output logic [15:0]            ip_checksum,
  output logic [15:0]            udp_checksum,
  output logic                   udp_done
);

  function automatic logic [15:0] fold(input logic [27:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {5'd0, sum[27:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // HEADER TREE
  // The inputs hold still for the whole job, so the three stages below
  // settle within three cycles of the lengths and need no enables.
  logic [17:0] address_sum;
  logic [17:0] ip_fixed_sum;
  logic [17:0] udp_fixed_sum;
  logic [18:0] rtp_sum;
  logic [19:0] ip_sum;
  logic [20:0] udp_header_sum;

  always_ff @(posedge clk) begin
    address_sum    <= 18'(source_ip[31:16]) + 18'(source_ip[15:0])
                    + 18'(job.cfg.dst_ip[31:16]) + 18'(job.cfg.dst_ip[15:0]);
    ip_fixed_sum   <= 18'({8'h45, job.cfg.dscp, 2'b00}) + 18'(16'h4000)
                    + 18'({job.cfg.ttl, 8'd17});
    udp_fixed_sum  <= 18'(16'd17) + 18'(job.cfg.src_udp_port) + 18'(job.cfg.dst_udp_port)
                    + 18'({8'h80, 1'b0, job.cfg.payload_type});
    rtp_sum        <= 19'(job.seq) + 19'(job.first_mc[31:16]) + 19'(job.first_mc[15:0])
                    + 19'(job.cfg.ssrc[31:16]) + 19'(job.cfg.ssrc[15:0]);

    ip_sum         <= 20'(address_sum) + 20'(ip_fixed_sum) + 20'(ip_length);
    udp_header_sum <= 21'(address_sum) + 21'(udp_fixed_sum) + 21'(rtp_sum)
                    + 21'({udp_length, 1'b0});

    ip_checksum    <= ~fold(28'(ip_sum));
  end

  // PAYLOAD SUM
  logic [27:0] payload_sum;
  logic [16:0] sample_sum;

  assign sample_sum = sample_odd
                    ? 17'(sample_data[23:16]) + 17'(sample_data[15:0])
                    : 17'(sample_data[23:8]) + 17'({sample_data[7:0], 8'h00});

  always_ff @(posedge clk) begin
    if (clear)             payload_sum <= '0;
    else if (sample_valid) payload_sum <= payload_sum + 28'(sample_sum);
  end

  // FINAL FOLD
  logic        total_valid;
  logic [27:0] total_sum;
  logic [15:0] folded;

  assign folded = fold(total_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      udp_done    <= 1'b0;
    end else begin
      total_valid <= finish;
      if (clear)            udp_done <= 1'b0;
      else if (total_valid) udp_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    total_sum <= payload_sum + 28'(udp_header_sum);
    if (total_valid) udp_checksum <= (folded == 16'hFFFF) ? 16'hFFFF : ~folded;
  end

endmodule
