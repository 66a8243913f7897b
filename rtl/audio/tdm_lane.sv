// One TDM8 input lane: capture flop and the history of the current slot.
module tdm_lane
  import aoip_pkg::*;
(
  input  logic                   clk,
  input  logic                   capture,
  input  logic                   shift,
  input  logic                   sdin,
  output logic [SAMPLE_BITS-1:0] sample
);

  logic                   data_bit;             // packs into the input cell
  logic [SAMPLE_BITS-2:0] history;

  always_ff @(posedge clk) begin
    if (capture) data_bit <= sdin;
    if (shift)   history  <= {history[SAMPLE_BITS-3:0], data_bit};
  end

  assign sample = {history, data_bit};

endmodule
