// Fixed input delay line; this body passes the signal through without delay.
module io_delay #(
  // Taken by the ECP5 body only, about 25 ps a step.
  /* verilator lint_off UNUSEDPARAM */
  parameter int STEPS = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic d,
  output logic q
);

  assign q = d;

endmodule
