// Wire time of a frame in core cycles, ceil(2 x wire_bytes / 5), without a divider.
module wire_time (
  input  logic [10:0] wire_bytes,
  output logic [15:0] cycles
);

  // The package's wire_cycles divides by five, which takes more than a cycle
  // at 50 MHz. Multiplying by 13108 / 65536 gives the same value for every
  // wire length up to 2047 bytes, and the unit testbench compares the two.
  logic [12:0] doubled;
  logic [26:0] product;

  assign doubled = {1'b0, wire_bytes, 1'b0} + 13'd4;
  assign product = 27'(doubled) * 27'd13108;
  assign cycles  = 16'(product >> 16);

endmodule
