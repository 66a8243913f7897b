// Start guard for the simulation checks of one clock domain.
module settle_counter (
  input  logic clk,
  output logic settled
);

  // Flops take their reset only at the first clock edges of a simulation, because a reset
  // that is low from time zero has no falling edge. settled rises after the third edge.
  logic [1:0] edges;
  initial edges = '0;

  always @(posedge clk) if (edges != 2'd3) edges <= edges + 2'd1;

  assign settled = edges == 2'd3;

endmodule
