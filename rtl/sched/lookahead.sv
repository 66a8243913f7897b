// Wire time per port of the audio frames due at the current tick and the three after it that have not started yet, and the hold after a jump.
module lookahead
  import aoip_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               tick,
  input  logic                               tick_jump,
  input  logic [31:0]                        media_count,

  // ENTRIES DUE FOUR TICKS AFTER A SCAN'S TICK, SCANS SINCE THE LAST JUMP ONLY
  input  logic                               expected_valid,
  input  logic [31:0]                        expected_tick,
  input  logic [NUM_PORTS-1:0][16:0]         expected_sum,

  // PACKETS INSERTED FOR ONE TICK, SCANS SINCE THE LAST JUMP ONLY
  input  logic                               seal_valid,
  input  logic [31:0]                        seal_tick,
  input  logic [NUM_PORTS-1:0][16:0]         seal_sum,

  // FRAMES STARTED OR DISCARDED
  input  logic [NUM_PORTS-1:0]               retire_valid,
  input  logic [NUM_PORTS-1:0][31:0]         retire_due,
  input  logic [NUM_PORTS-1:0][8:0]          retire_cycles,
  input  logic [NUM_PORTS-1:0]               retire_current,   // dispatched since the last jump tick

  // PACKETS DROPPED AT DISPATCH
  input  logic                               dropped_valid,
  input  logic                               dropped_port,
  input  logic [31:0]                        dropped_due,
  input  logic [8:0]                         dropped_cycles,
  input  logic                               dropped_current,  // queued since the last jump tick

  // WORK OF THE COUNT BEFORE THE LAST JUMP
  input  logic [NUM_PORTS-1:0]               queued_earlier,   // queue entries of it, or the first scan after the jump not started
  input  logic [NUM_PORTS-1:0]               pop,              // the dispatcher takes a head
  input  logic                               token_push,       // its job is offered
  input  logic                               token_port,
  input  logic                               token_earlier,
  input  logic [NUM_PORTS-1:0]               reported,         // the egress reports a start or discard

  output logic [NUM_PORTS-1:0][3:0][15:0]    gate_wire_cycles,
  output logic [NUM_PORTS-1:0]               gate_hold
);

  // The timebase flags every tick that does not advance the count by one as
  // a jump.
  logic shift;
  logic clear;

  assign clear = tick && tick_jump;
  assign shift = tick && !tick_jump;

  // WINDOWS
  // window[k] holds the frames due at base + k. A jump clears them, and only
  // scans and frames of the new count change them after it.
  logic [31:0]                      base;
  logic [NUM_PORTS-1:0][3:0][16:0]  window;
  logic                             held_valid;      // the expected sum enters window[3] at the next tick

  // EVENTS, REGISTERED WITH THEIR DISTANCE
  // An event's distance is taken from the base as it stands after this
  // cycle, and registered as three bits with its fit into the window with
  // and without a shift, so the window update needs no wide arithmetic. A
  // tick in the cycle the event is applied shifts it by one. An event that
  // meets a jump tick, in either cycle, is lost with the windows it would
  // change.
  typedef struct packed {
    logic       seen;
    logic [2:0] distance;
    logic       fits;            // distance 0 to 3
    logic       fits_shifted;    // distance 1 to 4
  } event_t;

  logic [31:0] base_after;

  assign base_after = tick ? media_count : base;

  function automatic event_t event_of(input logic seen, input logic [31:0] due);
    event_t      result;
    logic [31:0] distance;
    distance              = due - base_after;
    result.seen           = seen && !clear;
    result.distance       = distance[2:0];
    result.fits           = distance[31:2] == '0;
    result.fits_shifted   = distance[31:3] == '0 && distance[2:0] != 3'd0 && distance[2:0] <= 3'd4;
    return result;
  endfunction

  event_t                      expected_event;
  event_t                      seal_event;
  event_t [NUM_PORTS-1:0]      retire_event;
  event_t [NUM_PORTS-1:0]      drop_event;
  logic [NUM_PORTS-1:0][16:0]  expected_cycles;
  logic [NUM_PORTS-1:0][16:0]  seal_cycles;
  logic [NUM_PORTS-1:0][8:0]   retire_width;
  logic [8:0]                  drop_width;

  logic [NUM_PORTS-1:0] retiring;
  logic [NUM_PORTS-1:0] dropping;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : intake
    assign retiring[port] = retire_valid[port] && retire_current[port];
    assign dropping[port] = dropped_valid && dropped_current && dropped_port == 1'(port);
  end

  event_t expected_now;

  assign expected_now = event_of(expected_valid, expected_tick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_event <= '0;
      seal_event     <= '0;
      retire_event   <= '0;
      drop_event     <= '0;
    end else begin
      expected_event <= expected_now;
      seal_event     <= event_of(seal_valid, seal_tick);
      for (int port = 0; port < NUM_PORTS; port++) begin
        retire_event[port] <= event_of(retiring[port], retire_due[port]);
        drop_event[port]   <= event_of(dropping[port], dropped_due);
      end
    end
  end

  // The expected sum stays in its register until the next scan's, so it
  // also serves the tick at which it enters window[3].
  always_ff @(posedge clk) begin
    if (expected_valid) expected_cycles <= expected_sum;
    seal_cycles <= seal_sum;
    drop_width   <= dropped_cycles;
    retire_width <= retire_cycles;
  end

  // UPDATE
  logic                            expected_applies, seal_applies;
  logic [NUM_PORTS-1:0]            retire_applies, drop_applies;
  logic [1:0]                      expected_slot, seal_slot;
  logic [NUM_PORTS-1:0][1:0]       retire_slot, drop_slot;

  // Only slots 0 to 3 are taken, so two bits of the distance suffice.
  assign expected_applies = expected_event.seen && (shift ? expected_event.fits_shifted : expected_event.fits);
  assign expected_slot    = shift ? expected_event.distance[1:0] - 2'd1 : expected_event.distance[1:0];
  assign seal_applies     = seal_event.seen && (shift ? seal_event.fits_shifted : seal_event.fits);
  assign seal_slot        = shift ? seal_event.distance[1:0] - 2'd1 : seal_event.distance[1:0];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : retire_port
    assign retire_applies[port] = retire_event[port].seen
                                  && (shift ? retire_event[port].fits_shifted : retire_event[port].fits);
    assign retire_slot[port]    = shift ? retire_event[port].distance[1:0] - 2'd1 : retire_event[port].distance[1:0];
    assign drop_applies[port]   = drop_event[port].seen
                                  && (shift ? drop_event[port].fits_shifted : drop_event[port].fits);
    assign drop_slot[port]      = shift ? drop_event[port].distance[1:0] - 2'd1 : drop_event[port].distance[1:0];
  end

  logic [NUM_PORTS-1:0][3:0][16:0] next;

  always_comb begin
    next = window;

    if (shift) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        next[port][0] = window[port][1];
        next[port][1] = window[port][2];
        next[port][2] = window[port][3];
        next[port][3] = held_valid ? expected_cycles[port] : '0;
      end
    end

    // A scan that ends after the tick it looked ahead for writes its window at once
    if (expected_applies)
      for (int port = 0; port < NUM_PORTS; port++) next[port][expected_slot] = expected_cycles[port];

    if (seal_applies)
      for (int port = 0; port < NUM_PORTS; port++) next[port][seal_slot] = seal_cycles[port];

    // A start or discard and a drop of one port in one cycle may fall in
    // one window, so their widths are added before the single subtraction.
    // They are added here rather than at intake, where a compare of their
    // ticks would follow the token queue's head.
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int ahead = 0; ahead < 4; ahead++) begin
        logic [9:0] width;
        width = ((retire_applies[port] && retire_slot[port] == 2'(ahead)) ? 10'(retire_width[port]) : 10'd0)
                + ((drop_applies[port] && drop_slot[port] == 2'(ahead)) ? 10'(drop_width) : 10'd0);
        next[port][ahead] = (next[port][ahead] > 17'(width)) ? next[port][ahead] - 17'(width) : 17'd0;
      end
    end

    if (clear) next = '0;
  end

  // A sum four ticks ahead of the base waits for the next tick. One that
  // arrives later is written by its event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= '0;
      window     <= '0;
      held_valid <= 1'b0;
    end else begin
      if (tick) base <= media_count;
      window <= next;

      if (expected_now.seen && expected_now.distance == 3'd4 && expected_now.fits_shifted)
        held_valid <= 1'b1;
      else if (tick)
        held_valid <= 1'b0;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : output_port
    for (genvar ahead = 0; ahead < 4; ahead++) begin : output_tick
      assign gate_wire_cycles[port][ahead] = window[port][ahead][16] ? 16'hFFFF : window[port][ahead][15:0];
    end
  end

  // HOLD AFTER A JUMP
  // Entries and tokens of the earlier count are in no window, so the gate
  // waits until none is left. The dispatcher takes one head at a time and
  // ends it with a job or a drop. Tokens are reported in the order they were
  // given, and those of the earlier count come first, so a count of them
  // per port is exact.
  localparam int TOKEN_BITS = $clog2(PORT_QUOTA + 1);

  logic                                 taken;            // a head taken and not yet offered or dropped
  logic                                 taken_port;
  logic                                 taken_earlier;
  logic [NUM_PORTS-1:0][TOKEN_BITS-1:0] outstanding;
  logic [NUM_PORTS-1:0][TOKEN_BITS-1:0] outstanding_earlier;
  logic [NUM_PORTS-1:0]                 settled;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : settle
    assign settled[port] = !queued_earlier[port] && !(taken && taken_earlier && taken_port == 1'(port))
                           && outstanding_earlier[port] == '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken               <= 1'b0;
      taken_port          <= 1'b0;
      taken_earlier       <= 1'b0;
      outstanding         <= '0;
      outstanding_earlier <= '0;
      gate_hold           <= '0;
    end else begin
      if (|pop) begin
        taken         <= 1'b1;
        taken_port    <= pop[1];
        taken_earlier <= |(pop & queued_earlier) || clear;
      end else begin
        if (token_push || dropped_valid) taken <= 1'b0;
        if (clear) taken_earlier <= 1'b1;
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        logic                  given;
        logic [TOKEN_BITS-1:0] held;
        given = token_push && token_port == 1'(port);
        held  = outstanding[port] + TOKEN_BITS'(given) - TOKEN_BITS'(reported[port]);
        outstanding[port] <= held;
        if (clear)
          outstanding_earlier[port] <= held;
        else
          outstanding_earlier[port] <= outstanding_earlier[port] + TOKEN_BITS'(given && token_earlier)
                                       - TOKEN_BITS'(reported[port] && outstanding_earlier[port] != '0);

        if (clear)              gate_hold[port] <= 1'b1;
        else if (settled[port]) gate_hold[port] <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(|pop && taken && !token_push && !dropped_valid));
      for (int port = 0; port < NUM_PORTS; port++)
        if (reported[port]) assert (outstanding[port] != '0);
    end
  end

endmodule
