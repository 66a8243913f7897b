// Clock gate for the FPGA: the clock passes ungated and the enable goes to the flops' clock enables.
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out,
  output logic enable_out
);

  assign clk_out    = clk_in;
  assign enable_out = enable | test_enable;

endmodule
