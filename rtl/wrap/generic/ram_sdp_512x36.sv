// Simple dual-port 512 x 36 memory, one write port and one read port with one read cycle.
module ram_sdp_512x36 (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  waddr,
  input  logic [35:0] wdata,
  input  logic        read,
  input  logic [8:0]  raddr,
  output logic [35:0] rdata
);

  logic [35:0] mem [512];

  always_ff @(posedge clk) begin
    if (write) mem[waddr] <= wdata;
    if (read)  rdata <= mem[raddr];
  end

endmodule
