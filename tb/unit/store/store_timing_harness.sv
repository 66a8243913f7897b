// Registers every port of the sample store so that out-of-context timing also covers the request-to-ready path.
module store_timing_harness
  import aoip_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    bank_wr_valid,
  input  logic [10:0]                             bank_wr_addr,
  input  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0]   bank_wr_data,
  input  logic [NUM_ENGINES-1:0]                  rd_req_valid,
  input  logic [NUM_ENGINES-1:0][7:0]             rd_req_channel,
  input  logic [NUM_ENGINES-1:0][6:0]             rd_req_index,
  input  logic [NUM_ENGINES-1:0]                  rd_req_port,
  input  logic [NUM_ENGINES-1:0][7:0]             rd_req_order,
  output logic [NUM_ENGINES-1:0]                  rd_req_ready,
  output logic [NUM_ENGINES-1:0]                  rd_rsp_valid,
  output logic [NUM_ENGINES-1:0][SAMPLE_BITS-1:0] rd_rsp_data
);

  // INPUT REGISTERS
  logic                                    wr_valid_q;
  logic [10:0]                             wr_addr_q;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0]   wr_data_q;
  logic [NUM_ENGINES-1:0]                  req_valid_q;
  logic [NUM_ENGINES-1:0][7:0]             req_channel_q;
  logic [NUM_ENGINES-1:0][6:0]             req_index_q;
  logic [NUM_ENGINES-1:0]                  req_port_q;
  logic [NUM_ENGINES-1:0][7:0]             req_order_q;

  always_ff @(posedge clk) begin
    wr_valid_q    <= bank_wr_valid;
    wr_addr_q     <= bank_wr_addr;
    wr_data_q     <= bank_wr_data;
    req_valid_q   <= rd_req_valid;
    req_channel_q <= rd_req_channel;
    req_index_q   <= rd_req_index;
    req_port_q    <= rd_req_port;
    req_order_q   <= rd_req_order;
  end

  // STORE
  logic [NUM_ENGINES-1:0]                  ready;
  logic [NUM_ENGINES-1:0]                  rsp_valid;
  logic [NUM_ENGINES-1:0][SAMPLE_BITS-1:0] rsp_data;

  sample_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_wr_valid  (wr_valid_q),
    .bank_wr_addr   (wr_addr_q),
    .bank_wr_data   (wr_data_q),
    .rd_req_valid   (req_valid_q),
    .rd_req_channel (req_channel_q),
    .rd_req_index   (req_index_q),
    .rd_req_port    (req_port_q),
    .rd_req_order   (req_order_q),
    .rd_req_ready   (ready),
    .rd_rsp_valid   (rsp_valid),
    .rd_rsp_data    (rsp_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    rd_req_ready <= ready;
    rd_rsp_valid <= rsp_valid;
    rd_rsp_data  <= rsp_data;
  end

endmodule
