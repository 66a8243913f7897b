// True dual-port 2048 x 9 memory, one read cycle on each port.
module ram_tdp_2kx9 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [10:0] a_addr,
  input  logic [8:0]  a_wdata,
  output logic [8:0]  a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [10:0] b_addr,
  input  logic [8:0]  b_wdata,
  output logic [8:0]  b_rdata
);

  logic [8:0] mem [2048];

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) mem[a_addr] <= a_wdata;
      else         a_rdata     <= mem[a_addr];
    end
    if (b_enable) begin
      if (b_write) mem[b_addr] <= b_wdata;
      else         b_rdata     <= mem[b_addr];
    end
  end

endmodule
