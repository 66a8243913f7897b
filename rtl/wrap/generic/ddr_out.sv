// Double-data-rate output register: d0 leaves after the rising edge, d1 after the falling edge.
module ddr_out (
  input  logic clk,
  input  logic d0,
  input  logic d1,
  output logic q
);

  logic fall_data;

  initial begin
    q         = 1'b0;
    fall_data = 1'b0;
  end

  // One register on both edges, so q changes once per edge and never shows a zero-width pulse,
  // which a multiplexer on the clock level put on a slow HyperRAM CK. Yosys reads this process as
  // a latch, so only the ECP5 body is fit for synthesis.
  always_ff @(posedge clk or negedge clk)
    if (clk) begin
      q         <= d0;
      fall_data <= d1;
    end else begin
      q <= fall_data;
    end

endmodule
