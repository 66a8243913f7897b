// Reset synchronizer: asserts at once, releases on the third clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) stages <= '0;
    else           stages <= {stages[1:0], 1'b1};
  end

  assign rst_out_n = stages[2];

endmodule
