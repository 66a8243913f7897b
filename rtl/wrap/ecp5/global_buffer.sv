// Global clock buffer on DCCA, always enabled.
module global_buffer (
  input  logic clk_in,
  output logic clk_out
);

  DCCA u_dcc (
    .CLKI (clk_in),
    .CE   (1'b1),
    .CLKO (clk_out)
  );

endmodule
