// Double-data-rate output register on ODDRX1F.
module ddr_out (
  input  logic clk,
  input  logic d0,
  input  logic d1,
  output logic q
);

  ODDRX1F u_oddr (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (d0),
    .D1   (d1),
    .Q    (q)
  );

endmodule
