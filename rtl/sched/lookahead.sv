// Wire time per port of the audio frames due at the current tick and the two after it that have not started yet.
module lookahead
  import aoip_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               tick,
  input  logic                               tick_jump,
  input  logic [31:0]                        media_count,

  // ENTRIES DUE THREE TICKS AFTER A SCAN'S TICK, SCANS SINCE THE LAST JUMP ONLY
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

  output logic [NUM_PORTS-1:0][2:0][15:0]    gate_wire_cycles
);

  // WINDOWS
  // window[k] holds the frames due at base + k. A jump clears them, and only
  // scans and frames of the new count change them after it.
  logic [31:0]                      base;
  logic [NUM_PORTS-1:0][2:0][16:0]  window;
  logic                             held_valid;      // an expected sum waits for its tick
  logic [31:0]                      held_tick;       // the tick at which it enters window[2]
  logic [NUM_PORTS-1:0][16:0]       held_sum;

  // EVENTS, REGISTERED WITH THEIR DISTANCE
  // An event's distance is taken from the base as it stands after this
  // cycle, and registered as two bits with its fit into the window with and
  // without a shift, so the window update needs no wide arithmetic. A tick
  // in the cycle the event is applied shifts it by one. An event that meets
  // a jump tick, in either cycle, is lost with the windows it would change.
  typedef struct packed {
    logic       seen;
    logic [1:0] distance;
    logic       fits;            // distance 0 to 2
    logic       fits_shifted;    // distance 1 to 3
  } event_t;

  logic [31:0] base_after;

  assign base_after = tick ? media_count : base;

  function automatic event_t event_of(input logic seen, input logic [31:0] due);
    event_t      result;
    logic [31:0] distance;
    distance              = due - base_after;
    result.seen           = seen && !(tick && tick_jump);
    result.distance       = distance[1:0];
    result.fits           = distance[31:2] == '0 && distance[1:0] != 2'd3;
    result.fits_shifted   = distance[31:2] == '0 && distance[1:0] != 2'd0;
    return result;
  endfunction

  event_t                      expected_event;
  event_t                      seal_event;
  event_t [NUM_PORTS-1:0]      retire_event;
  event_t [NUM_PORTS-1:0]      drop_event;
  logic [NUM_PORTS-1:0][16:0]  expected_cycles;
  logic [NUM_PORTS-1:0][16:0]  seal_cycles;
  logic [NUM_PORTS-1:0][9:0]   retire_width;
  logic [8:0]                  drop_width;

  // A drop due at the tick of a start or discard of its port in the same
  // cycle is added to that event, so no window takes two subtractions.
  logic [NUM_PORTS-1:0] retiring;
  logic [NUM_PORTS-1:0] dropping;
  logic [NUM_PORTS-1:0] merged;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : intake
    assign retiring[port] = retire_valid[port] && retire_current[port];
    assign dropping[port] = dropped_valid && dropped_current && dropped_port == 1'(port);
    assign merged[port]   = retiring[port] && dropping[port] && retire_due[port] == dropped_due;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_event <= '0;
      seal_event     <= '0;
      retire_event   <= '0;
      drop_event     <= '0;
    end else begin
      expected_event <= event_of(expected_valid, expected_tick);
      seal_event     <= event_of(seal_valid, seal_tick);
      for (int port = 0; port < NUM_PORTS; port++) begin
        retire_event[port] <= event_of(retiring[port], retire_due[port]);
        drop_event[port]   <= event_of(dropping[port] && !merged[port], dropped_due);
      end
    end
  end

  always_ff @(posedge clk) begin
    expected_cycles <= expected_sum;
    seal_cycles     <= seal_sum;
    drop_width      <= dropped_cycles;
    for (int port = 0; port < NUM_PORTS; port++)
      retire_width[port] <= 10'(retire_cycles[port]) + (merged[port] ? 10'(dropped_cycles) : 10'd0);
  end

  // UPDATE
  // The timebase flags every tick that does not advance the count by one as
  // a jump.
  logic shift;
  logic clear;

  assign clear = tick && tick_jump;
  assign shift = tick && !tick_jump;

  logic                            expected_applies, seal_applies;
  logic [NUM_PORTS-1:0]            retire_applies, drop_applies;
  logic [1:0]                      expected_slot, seal_slot;
  logic [NUM_PORTS-1:0][1:0]       retire_slot, drop_slot;

  assign expected_applies = expected_event.seen && (shift ? expected_event.fits_shifted : expected_event.fits);
  assign expected_slot    = shift ? expected_event.distance - 2'd1 : expected_event.distance;
  assign seal_applies     = seal_event.seen && (shift ? seal_event.fits_shifted : seal_event.fits);
  assign seal_slot        = shift ? seal_event.distance - 2'd1 : seal_event.distance;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : retire_port
    assign retire_applies[port] = retire_event[port].seen
                                  && (shift ? retire_event[port].fits_shifted : retire_event[port].fits);
    assign retire_slot[port]    = shift ? retire_event[port].distance - 2'd1 : retire_event[port].distance;
    assign drop_applies[port]   = drop_event[port].seen
                                  && (shift ? drop_event[port].fits_shifted : drop_event[port].fits);
    assign drop_slot[port]      = shift ? drop_event[port].distance - 2'd1 : drop_event[port].distance;
  end

  logic [NUM_PORTS-1:0][2:0][16:0] next;

  always_comb begin
    next = window;

    if (shift) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        next[port][0] = window[port][1];
        next[port][1] = window[port][2];
        next[port][2] = (held_valid && held_tick == media_count) ? held_sum[port] : '0;
      end
    end

    // A scan that ends after the tick it looked ahead for writes its window at once
    if (expected_applies)
      for (int port = 0; port < NUM_PORTS; port++) next[port][expected_slot] = expected_cycles[port];

    if (seal_applies)
      for (int port = 0; port < NUM_PORTS; port++) next[port][seal_slot] = seal_cycles[port];

    // A start, discard or drop takes one subtraction per window, because
    // events of one port in one cycle lie in different windows.
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int ahead = 0; ahead < 3; ahead++) begin
        logic [9:0] width;
        width = '0;
        if (retire_applies[port] && retire_slot[port] == 2'(ahead))    width = retire_width[port];
        else if (drop_applies[port] && drop_slot[port] == 2'(ahead))   width = 10'(drop_width);
        next[port][ahead] = (next[port][ahead] > 17'(width)) ? next[port][ahead] - 17'(width) : 17'd0;
      end
    end

    if (clear) next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= '0;
      window     <= '0;
      held_valid <= 1'b0;
    end else begin
      if (tick) base <= media_count;
      window <= next;

      if (clear)               held_valid <= 1'b0;
      else if (expected_valid) held_valid <= 1'b1;
      else if (tick)           held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (expected_valid) begin
      held_tick <= expected_tick - 32'd2;
      held_sum  <= expected_sum;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : output_port
    for (genvar ahead = 0; ahead < 3; ahead++) begin : output_tick
      assign gate_wire_cycles[port][ahead] = window[port][ahead][16] ? 16'hFFFF : window[port][ahead][15:0];
    end
  end

endmodule
