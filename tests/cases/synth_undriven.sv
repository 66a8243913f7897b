// An input port left unconnected leaves a wire that nothing drives, which the flow must refuse.
module synth_undriven (
  input  logic clk,
  input  logic d,
  output logic q
);

  synth_undriven_flop u_flop (
    .clk    (clk),
    .d      (d),
    .enable (),
    .q      (q)
  );

endmodule

module synth_undriven_flop (
  input  logic clk,
  input  logic d,
  input  logic enable,
  output logic q
);

  always_ff @(posedge clk) if (enable) q <= d;

endmodule
