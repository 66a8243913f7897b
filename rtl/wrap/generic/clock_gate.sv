// Clock gate cell: gates the clock, the enable output is then always high.
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out,
  output logic enable_out
);

  logic latched;

  always_latch begin
    if (!clk_in) latched = enable | test_enable;
  end

  assign clk_out    = clk_in & latched;
  assign enable_out = 1'b1;

endmodule
