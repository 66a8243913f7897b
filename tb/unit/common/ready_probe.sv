// Two consumers of a crossing output in its own clock domain, one clocked a skew earlier.
module ready_probe #(
  parameter string   NAME = "ready",
  parameter realtime SKEW = 0.5ns
) (
  input  logic clk,
  input  logic rst_n,                   // the own domain's reset
  input  logic value,
  output int   edges,
  output int   disagreements,
  output int   changes_off_edge
);

  // VALUE A SKEW BEFORE THE EDGE
  // A change that lands between the two consumers' edges shows as a disagreement. A registered
  // output changes only in the time step of an edge, after both have sampled it.
  logic    value_seen = 1'b0;
  logic    value_before = 1'b0;
  realtime changed_at = -1.0ns;
  realtime edge_at = -1.0ns;

  initial begin
    edges            = 0;
    disagreements    = 0;
    changes_off_edge = 0;
  end

  always @(value) begin
    value_before = value_seen;
    value_seen   = value;
    changed_at   = $realtime;
    if (rst_n && $realtime != edge_at && $realtime > 0) begin
      changes_off_edge++;
      if (changes_off_edge <= 5)
        $display("FAIL %0t: %s changed between edges of its own clock", $time, NAME);
    end
  end

  always @(posedge clk) begin
    logic early;
    edge_at = $realtime;
    early   = (changed_at < $realtime && $realtime - changed_at < SKEW) ? value_before : value;
    if (rst_n) begin
      edges++;
      if (early != value) begin
        disagreements++;
        if (disagreements <= 5)
          $display("FAIL %0t: %s seen as %0d at the edge and as %0d %0.1f ns earlier", $time, NAME, value, early,
                   SKEW / 1ns);
      end
    end
  end

endmodule
