// Synchronizer of two or more flops for a slowly changing level or a gray count.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   WIDTH       = 1,
  parameter int   STAGES      = 2,      // a third stage delays a value behind a flag's two
  parameter bit   PIN_STAGE   = 1'b0,   // first stage in the input register of d's pin
  parameter bit   PIN_FALLING = 1'b0    // that register on the falling clock edge
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam logic [WIDTH-1:0] RESET_WORD    = {WIDTH{RESET_VALUE}};
  localparam int               FABRIC_STAGES = PIN_STAGE ? STAGES - 1 : STAGES;

  (* async_reg = "true" *) logic [FABRIC_STAGES-1:0][WIDTH-1:0] stages;

  if (STAGES < 2) begin : g_stages_check
    $error("sync_bit STAGES must be at least 2");
  end

  if (PIN_STAGE && STAGES != 2) begin : g_pin_stage_check
    $error("sync_bit with PIN_STAGE has exactly two stages");
  end

  if (PIN_FALLING && !PIN_STAGE) begin : g_pin_falling_check
    $error("sync_bit PIN_FALLING needs PIN_STAGE");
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

  // Value the first stage takes at this edge
  function automatic logic [WIDTH-1:0] sampled();
    logic late;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    late = moved && period > 0 && ($realtime - moved_at) * 100 < period * window && random_state[7] && previous != d;
    if (moved) changes++;
    if (late)  late_changes++;
    moved = 1'b0;
    return late ? previous : d;
  endfunction

  final begin
    if ($test$plusargs("metastable_report"))
      $display("metastable %m: %0d of %0d changes taken one edge late", late_changes, changes);
  end
`else
  function automatic logic [WIDTH-1:0] sampled();
    return d;
  endfunction
`endif

  // STAGES
  // With PIN_STAGE the first stage is pin_stage, which nextpnr packs into the I/O cell of d's pin
  // (syn_useioff) and stops on if d does not come straight from an input pin. stages then holds
  // only the fabric stage behind it.
  if (PIN_STAGE && PIN_FALLING) begin : g_pin_falling
    (* syn_useioff = 1 *) logic [WIDTH-1:0] pin_stage;

    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) pin_stage <= RESET_WORD;
      else        pin_stage <= sampled();
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) stages <= RESET_WORD;
      else        stages <= pin_stage;
    end
  end else if (PIN_STAGE) begin : g_pin
    (* syn_useioff = 1 *) logic [WIDTH-1:0] pin_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_stage <= RESET_WORD;
        stages    <= RESET_WORD;
      end else begin
        pin_stage <= sampled();
        stages    <= pin_stage;
      end
    end
  end else begin : g_fabric
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) stages <= {STAGES{RESET_WORD}};
      else        stages <= {stages[STAGES-2:0], sampled()};
    end
  end

  assign q = stages[FABRIC_STAGES-1];

endmodule
