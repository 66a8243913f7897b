// Double-data-rate input register: q0 from the rising edge, q1 from the falling edge that follows it.
module ddr_in (
  input  logic clk,
  input  logic d,
  output logic q0,
  output logic q1
);

  logic rise_sample;
  logic fall_sample;

  always_ff @(posedge clk) rise_sample <= d;
  always_ff @(negedge clk) fall_sample <= d;

  // Both bits change together on the rising edge after the falling sample.
  always_ff @(posedge clk) begin
    q0 <= rise_sample;
    q1 <= fall_sample;
  end

endmodule
