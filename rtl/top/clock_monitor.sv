// Clock monitor: counts the changes of a divided copy of a clock over windows of core cycles.
module clock_monitor #(
  parameter int COUNTER_BIT  = 3,       // counter bit whose changes are counted
  parameter int MIN_CHANGES  = 20,      // changes per window for a good window
  parameter int GOOD_WINDOWS = 4,       // good windows in a row before the clock counts as back
  parameter int WINDOW_BITS  = 8        // window of 2**WINDOW_BITS core cycles
) (
  // MONITORED DOMAIN
  input  logic clk_monitored,
  input  logic rst_monitored_n,         // from the reset pin only

  // CORE DOMAIN
  input  logic clk_core,
  input  logic rst_core_n,
  output logic present
);

  // MONITORED COUNTER
  // This counter is reset by the pin alone, never by the domain reset that the monitor itself
  // holds, so the monitor keeps seeing a returning clock.
  logic [COUNTER_BIT:0] divider;

  always_ff @(posedge clk_monitored or negedge rst_monitored_n) begin
    if (!rst_monitored_n) divider <= '0;
    else                  divider <= divider + 1'b1;
  end

  // SYNCHRONIZER
  logic divided_sync;
  logic divided_last;

  sync_bit u_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (divider[COUNTER_BIT]),
    .q     (divided_sync)
  );

  // WINDOW COUNT
  localparam int GOOD_BITS = $clog2(GOOD_WINDOWS + 1);

  logic [WINDOW_BITS-1:0] window_cycle;
  logic [WINDOW_BITS-1:0] changes;
  logic [GOOD_BITS-1:0]   good_run;
  logic                   window_good;

  assign window_good = (changes >= WINDOW_BITS'(MIN_CHANGES));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divided_last <= 1'b0;
      window_cycle <= '0;
      changes      <= '0;
      good_run     <= '0;
      present      <= 1'b0;
    end else begin
      divided_last <= divided_sync;
      window_cycle <= window_cycle + 1'b1;

      if (&window_cycle) begin
        changes <= '0;
        if (!window_good) begin
          good_run <= '0;
          present  <= 1'b0;
        end else if (good_run != GOOD_BITS'(GOOD_WINDOWS)) begin
          good_run <= good_run + 1'b1;
          if (good_run == GOOD_BITS'(GOOD_WINDOWS - 1)) present <= 1'b1;
        end
      end else if ((divided_sync != divided_last) && !(&changes)) begin
        changes <= changes + 1'b1;
      end
    end
  end

endmodule
