// Sample store: sixteen banks of 2048 samples and the read crossbar to the packet engines.
module sample_store
  import aoip_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // WRITE PORT
  input  logic                                    bank_wr_valid,
  input  logic [10:0]                             bank_wr_addr,
  input  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0]   bank_wr_data,

  // ENGINE READ PORTS
  input  logic [NUM_ENGINES-1:0]                  rd_req_valid,
  input  logic [NUM_ENGINES-1:0][7:0]             rd_req_channel,
  input  logic [NUM_ENGINES-1:0][6:0]             rd_req_index,
  input  logic [NUM_ENGINES-1:0]                  rd_req_port,
  input  logic [NUM_ENGINES-1:0][7:0]             rd_req_order,
  output logic [NUM_ENGINES-1:0]                  rd_req_ready,
  output logic [NUM_ENGINES-1:0]                  rd_rsp_valid,
  output logic [NUM_ENGINES-1:0][SAMPLE_BITS-1:0] rd_rsp_data
);

  // WRITE REGISTER
  // Writes reach the blocks two cycles after bank_wr_valid. The crossbar
  // sees the first stage, so it knows one cycle ahead that port A is taken.
  logic                                  write_pending;
  logic [10:0]                           write_addr;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_pending <= 1'b0;
    else        write_pending <= bank_wr_valid;
  end

  always_ff @(posedge clk) begin
    write_addr <= bank_wr_addr;
    write_data <= bank_wr_data;
  end

  // CROSSBAR
  logic [NUM_ENGINES-1:0]                     grant_valid;
  logic [NUM_ENGINES-1:0][3:0]                grant_bank;
  logic [NUM_ENGINES-1:0]                     grant_bank_port;
  logic [NUM_ENGINES-1:0][10:0]               grant_addr;
  logic [NUM_BANKS-1:0][1:0][SAMPLE_BITS-1:0] bank_data;

  store_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_pending   (write_pending),
    .write_addr      (write_addr),
    .rd_req_valid    (rd_req_valid),
    .rd_req_channel  (rd_req_channel),
    .rd_req_index    (rd_req_index),
    .rd_req_port     (rd_req_port),
    .rd_req_order    (rd_req_order),
    .rd_req_ready    (rd_req_ready),
    .grant_valid     (grant_valid),
    .grant_bank      (grant_bank),
    .grant_bank_port (grant_bank_port),
    .grant_addr      (grant_addr),
    .bank_data       (bank_data),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data)
  );

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sample_bank #(.BANK(b)) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .wr_valid        (write_pending),
      .wr_addr         (write_addr),
      .wr_data         (write_data[b]),
      .grant_valid     (grant_valid),
      .grant_bank      (grant_bank),
      .grant_bank_port (grant_bank_port),
      .grant_addr      (grant_addr),
      .rd_data         (bank_data[b])
    );
  end

endmodule
