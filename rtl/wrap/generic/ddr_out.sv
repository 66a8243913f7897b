// Double-data-rate output register: d0 leaves after the rising edge, d1 after the falling edge.
module ddr_out (
  input  logic clk,
  input  logic d0,
  input  logic d1,
  output logic q
);

  logic rise_data;
  logic fall_data;
  logic fall_hold;

  always_ff @(posedge clk) begin
    rise_data <= d0;
    fall_data <= d1;
  end

  always_ff @(negedge clk) fall_hold <= fall_data;

  // Output mux as in an I/O cell. It switches on the clock level, so it is not fabric logic.
  assign q = clk ? rise_data : fall_hold;

endmodule
