// Audio clock divider: frame counter that gives BCLK, FS and the capture timing.
module audio_clock_divider #(
  parameter int OUTPUTS = 1                     // copies of BCLK and FS, one per pin
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,             // the next cycle is cycle 0 of a frame
  output logic [OUTPUTS-1:0] bclk,
  output logic [OUTPUTS-1:0] fs,
  output logic               capture,           // BCLK fell at the start of this cycle
  output logic [8:0]         position,          // audio cycle within the frame
  output logic [2:0]         slot,
  output logic [4:0]         bit_index
);

  logic [8:0] count;
  logic [8:0] count_next;

  // FRAME COUNTER
  assign count_next = start ? '0 : count + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      bclk  <= '0;
      fs    <= '0;
    end else begin
      count <= count_next;
      bclk  <= {OUTPUTS{count_next[0]}};
      fs    <= {OUTPUTS{&count_next[8:1]}};     // cycles 510 and 511
    end
  end

  // POSITION
  assign capture   = ~count[0];
  assign position  = count;
  assign slot      = count[8:6];
  assign bit_index = count[5:1];

endmodule
