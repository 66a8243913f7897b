// Held register and toggle crossing that is reset as a whole from either side.
module cdc_handshake #(
  parameter int WIDTH = 8
) (
  // SOURCE
  input  logic             clk_src,
  input  logic             rst_src_n,
  input  logic             src_valid,           // taken when src_ready
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  // DESTINATION
  input  logic             clk_dst,
  input  logic             rst_dst_n,
  output logic             dst_valid,           // one cycle, dst_data is new
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_ready
);

  // Each side raises its alive flag only after the far side has seen it in
  // reset, so a reset of either side, however short, takes both sides down.
  // The far side's reset clears the peer flag at once, so neither side is
  // ready in the cycle it asserts, and its release crosses through a
  // synchronizer of the near clock.
  logic src_far_rst_n;                          // destination reset, released on clk_src
  logic dst_far_rst_n;
  logic src_alive;
  logic src_peer;                               // destination alive, seen here
  logic src_echo;                               // destination sees the source alive
  logic dst_alive;
  logic dst_peer;
  logic dst_echo;

  logic             toggle;
  logic [WIDTH-1:0] held;
  logic             toggle_seen;
  logic             level;
  logic             arrived;

  // SOURCE SIDE
  sync_bit #(.RESET_VALUE(1'b0)) u_src_far  (.clk(clk_src), .rst_n(rst_src_n & rst_dst_n), .d(1'b1), .q(src_far_rst_n));
  sync_bit #(.RESET_VALUE(1'b0)) u_src_peer (.clk(clk_src), .rst_n(src_far_rst_n), .d(dst_alive), .q(src_peer));
  sync_bit #(.RESET_VALUE(1'b1)) u_src_echo (.clk(clk_src), .rst_n(rst_src_n), .d(dst_peer),  .q(src_echo));

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n)     src_alive <= 1'b0;
    else if (!src_echo) src_alive <= 1'b1;
  end

  assign src_ready = src_alive & src_peer & src_echo;

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n)                  toggle <= 1'b0;
    else if (src_valid && src_ready) toggle <= ~toggle;
  end

  always_ff @(posedge clk_src) begin
    if (src_valid && src_ready) held <= src_data;
  end

  // DESTINATION SIDE
  sync_bit #(.RESET_VALUE(1'b0)) u_dst_far    (.clk(clk_dst), .rst_n(rst_src_n & rst_dst_n), .d(1'b1), .q(dst_far_rst_n));
  sync_bit #(.RESET_VALUE(1'b0)) u_dst_peer   (.clk(clk_dst), .rst_n(dst_far_rst_n), .d(src_alive), .q(dst_peer));
  sync_bit #(.RESET_VALUE(1'b1)) u_dst_echo   (.clk(clk_dst), .rst_n(rst_dst_n), .d(src_peer),  .q(dst_echo));
  sync_bit #(.RESET_VALUE(1'b0)) u_dst_toggle (.clk(clk_dst), .rst_n(rst_dst_n), .d(toggle),    .q(toggle_seen));

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n)     dst_alive <= 1'b0;
    else if (!dst_echo) dst_alive <= 1'b1;
  end

  assign dst_ready = dst_alive & dst_peer;

  // While not ready the level follows the toggle, so a toggle that moved
  // during or before the release is never taken as a transfer.
  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      level   <= 1'b0;
      arrived <= 1'b0;
    end else begin
      level   <= toggle_seen;
      arrived <= dst_ready && (toggle_seen != level);
    end
  end

  always_ff @(posedge clk_dst) begin
    if (dst_ready && (toggle_seen != level)) dst_data <= held;
  end

  // A source reset drops dst_ready at once, also after a toggle has arrived.
  assign dst_valid = arrived & dst_ready;

  // CHECKS
  // No transfer while the logic of either side is in reset.
  // The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic settled_clk_src;
  logic settled_clk_dst;

  settle_counter u_settle_src (.clk (clk_src), .settled (settled_clk_src));
  settle_counter u_settle_dst (.clk (clk_dst), .settled (settled_clk_dst));

  always_ff @(posedge clk_src) begin
    if (settled_clk_src && src_valid && src_ready) assert (rst_src_n && rst_dst_n) else $error("cdc_handshake: source transfer while a side is in reset");
  end

  always_ff @(posedge clk_dst) begin
    if (settled_clk_dst && dst_valid) assert (rst_dst_n && rst_src_n) else $error("cdc_handshake: delivery while a side is in reset");
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
