// Fixed input delay line on DELAYG.
module io_delay #(
  parameter int STEPS = 0               // about 25 ps each
) (
  input  logic d,
  output logic q
);

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (STEPS)
  ) u_delay (
    .A (d),
    .Z (q)
  );

endmodule
