// A $display survives synthesis as a generic $print cell, which the flow must refuse.
module synth_leftover (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
    if (d) $display("d is set");
  end

endmodule
