// Synchronizer of two or more flops for a slowly changing level or a gray count.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   WIDTH       = 1,
  parameter int   STAGES      = 2       // a third stage delays a value behind a flag's two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stages;

  if (STAGES < 2) begin : g_stages_check
    $error("sync_bit STAGES must be at least 2");
  end

`ifdef AOIP_METASTABLE
  // LATE RESOLUTION, SIMULATION ONLY
  // A change of d, or a reset release, that comes within the last tenth of a clock period
  // before an edge is taken one edge late at random, as a first flop whose aperture it hit
  // may resolve to the old value. The window bounds the latency at 2.1 periods. The late
  // value is d before its latest change, so a gray count never shows a value it did not hold.
  // +metastable_window=N sets the window to N percent of the period.
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] current;
  realtime          moved_at;
  realtime          edge_at;
  realtime          period;
  bit               moved;
  int unsigned      window;
  int unsigned      random_state;
  int unsigned      changes;
  int unsigned      late_changes;

  initial begin
    int unsigned seed;
    string       name;
    if (!$value$plusargs("metastable_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("metastable_window=%d", window)) window = 10;
    name         = $sformatf("%m");
    random_state = seed;
    for (int i = 0; i < name.len(); i++) random_state = random_state * 31 + int'(name[i]);
    if (random_state == 0) random_state = 1;
    previous     = d;
    current      = d;
    moved        = 1'b0;
    moved_at     = 0;
    edge_at      = 0;
    period       = 0;
    changes      = 0;
    late_changes = 0;
  end

  always @(d) begin
    previous = current;
    current  = d;
    moved    = 1'b1;
    moved_at = $realtime;
  end

  always @(posedge rst_n) begin
    previous = {WIDTH{RESET_VALUE}};
    moved    = 1'b1;
    moved_at = $realtime;
  end

  always @(posedge clk) begin
    if (edge_at > 0) period = $realtime - edge_at;
    edge_at = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= {STAGES{{WIDTH{RESET_VALUE}}}};
    else begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (moved) changes++;
      if (moved && period > 0 && ($realtime - moved_at) * 100 < period * window && random_state[7] && previous != d) begin
        late_changes++;
        stages <= {stages[STAGES-2:0], previous};
      end else begin
        stages <= {stages[STAGES-2:0], d};
      end
    end
    moved = 1'b0;
  end

  final begin
    if ($test$plusargs("metastable_report"))
      $display("metastable %m: %0d of %0d changes taken one edge late", late_changes, changes);
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= {STAGES{{WIDTH{RESET_VALUE}}}};
    else        stages <= {stages[STAGES-2:0], d};
  end
`endif

  assign q = stages[STAGES-1];

endmodule
