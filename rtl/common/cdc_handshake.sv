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
  // A side sees the far flag, and the far side's view of its own, only
  // through synchronizers of its own clock, so src_ready and dst_ready are
  // registered values of their domain and fall two or three near edges
  // after the far reset asserts.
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
  sync_bit #(.RESET_VALUE(1'b0)) u_src_peer (.clk(clk_src), .rst_n(rst_src_n), .d(dst_alive), .q(src_peer));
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
  sync_bit #(.RESET_VALUE(1'b0)) u_dst_peer   (.clk(clk_dst), .rst_n(rst_dst_n), .d(src_alive), .q(dst_peer));
  sync_bit #(.RESET_VALUE(1'b1)) u_dst_echo   (.clk(clk_dst), .rst_n(rst_dst_n), .d(src_peer),  .q(dst_echo));
  sync_bit #(.RESET_VALUE(1'b0)) u_dst_toggle (.clk(clk_dst), .rst_n(rst_dst_n), .d(toggle),    .q(toggle_seen));

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n)     dst_alive <= 1'b0;
    else if (!dst_echo) dst_alive <= 1'b1;
  end

  // The echo keeps dst_ready low until the source has seen this side alive,
  // which is well after any toggle the source moved before it stopped.
  assign dst_ready = dst_alive & dst_peer & dst_echo;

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

  // A source reset returns the toggle to zero. That change can arrive in the
  // cycle in which dst_ready falls, and is held back here.
  assign dst_valid = arrived & dst_ready;

  // CHECKS
  // No transfer while the own side is in reset, nor from the fourth own edge after the far
  // reset asserted. The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       settled_clk_src;
  logic       settled_clk_dst;
  logic [1:0] dst_reset_edges;                  // source edges with the destination reset low
  logic [1:0] src_reset_edges;

  settle_counter u_settle_src (.clk (clk_src), .settled (settled_clk_src));
  settle_counter u_settle_dst (.clk (clk_dst), .settled (settled_clk_dst));

  initial dst_reset_edges = '0;
  initial src_reset_edges = '0;

  always_ff @(posedge clk_src) begin
    if (settled_clk_src && src_valid && src_ready) begin
      assert (rst_src_n) else $error("cdc_handshake: source transfer while the source is in reset");
      assert (rst_dst_n || dst_reset_edges != 2'd3) else $error("cdc_handshake: source transfer four edges into a destination reset");
    end
    dst_reset_edges <= rst_dst_n ? 2'd0 : dst_reset_edges + 2'(dst_reset_edges != 2'd3);
  end

  always_ff @(posedge clk_dst) begin
    if (settled_clk_dst && dst_valid) begin
      assert (rst_dst_n) else $error("cdc_handshake: delivery while the destination is in reset");
      assert (rst_src_n || src_reset_edges != 2'd3) else $error("cdc_handshake: delivery four edges into a source reset");
    end
    src_reset_edges <= rst_src_n ? 2'd0 : src_reset_edges + 2'(src_reset_edges != 2'd3);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
