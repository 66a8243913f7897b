// Per-flow sequence state (seq_sent, in_flight) with one read-modify-write per cycle.
module sequence_state
  import aoip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // EGRESS EVENTS
  input  logic [NUM_PORTS-1:0]           frame_started_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_started_flow,
  input  logic [NUM_PORTS-1:0]           frame_discarded_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_discarded_flow,

  // ACTIVATION
  input  logic                           activate_valid,
  input  logic [7:0]                     activate_flow,
  input  logic [15:0]                    activate_seq,
  input  logic                           activate_clear,     // also clear in_flight
  output logic                           activate_ready,

  // DISPATCH
  input  logic                           dispatch_request,
  input  logic [7:0]                     dispatch_flow,
  output logic                           dispatch_grant,
  output logic [15:0]                    dispatch_seq,       // the cycle after the grant

  // HOST READ
  input  logic                           host_request,
  input  logic [7:0]                     host_flow,
  output logic                           host_grant,
  output logic [18:0]                    host_data           // the cycle after the grant: {in_flight, seq_sent}
);

  localparam int EVENTS = 2 * NUM_PORTS;

  typedef enum logic [2:0] {
    OP_STARTED,
    OP_DISCARDED,
    OP_ACTIVATE,
    OP_DISPATCH,
    OP_READ
  } operation_t;

  // EVENT HOLDING REGISTERS
  // Index 2p is a start on port p, 2p+1 a discard.
  logic [EVENTS-1:0]       held;
  logic [EVENTS-1:0][7:0]  held_flow;
  logic [EVENTS-1:0]       arriving;
  logic [EVENTS-1:0][7:0]  arriving_flow;
  logic [EVENTS-1:0]       taken;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      arriving[2*port]        = frame_started_valid[port];
      arriving_flow[2*port]   = frame_started_flow[port];
      arriving[2*port+1]      = frame_discarded_valid[port];
      arriving_flow[2*port+1] = frame_discarded_flow[port];
    end
  end

  // A second event from one source before the first is served would be lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= '0;
    else begin
      held <= (held & ~taken) | arriving;
      assert ((held & ~taken & arriving) == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < EVENTS; source++)
      if (arriving[source]) held_flow[source] <= arriving_flow[source];
  end

  // ARBITRATION
  // Egress events first, so that a dispatch reads in_flight after every
  // start and discard reported before it.
  logic        grant;
  operation_t  grant_operation;
  logic [7:0]  grant_flow;

  int chosen;

  always_comb begin
    chosen          = 0;
    taken           = '0;
    grant           = 1'b1;
    grant_operation = OP_READ;
    grant_flow      = host_flow;
    activate_ready  = 1'b0;
    dispatch_grant  = 1'b0;
    host_grant      = 1'b0;

    if (|held) begin
      for (int source = EVENTS - 1; source >= 0; source--)
        if (held[source]) chosen = source;
      taken[chosen]   = 1'b1;
      grant_operation = chosen[0] ? OP_DISCARDED : OP_STARTED;
      grant_flow      = held_flow[chosen];
    end else if (activate_valid) begin
      grant_operation = OP_ACTIVATE;
      grant_flow      = activate_flow;
      activate_ready  = 1'b1;
    end else if (dispatch_request) begin
      grant_operation = OP_DISPATCH;
      grant_flow      = dispatch_flow;
      dispatch_grant  = 1'b1;
    end else if (host_request) begin
      host_grant      = 1'b1;
    end else begin
      grant           = 1'b0;
    end
  end

  // READ STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_word;          // bits 35:19 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage_valid;
  operation_t  stage_operation;
  logic [7:0]  stage_flow;
  logic [15:0] stage_seq;
  logic        stage_clear;
  logic        bypass;
  logic [18:0] bypass_word;

  logic        write;
  logic [18:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= 1'b0;
    else        stage_valid <= grant;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage_operation <= grant_operation;
      stage_flow      <= grant_flow;
      stage_seq       <= activate_seq;
      stage_clear     <= activate_clear;
      bypass          <= write && stage_flow == grant_flow;
      bypass_word     <= write_word;
    end
  end

  // UPDATE STAGE
  logic [18:0] current;
  logic [15:0] seq_sent;
  logic [2:0]  in_flight;

  assign current   = bypass ? bypass_word : read_word[18:0];
  assign seq_sent  = current[15:0];
  assign in_flight = current[18:16];

  always_comb begin
    write      = stage_valid && stage_operation != OP_READ;
    write_word = current;
    case (stage_operation)
      OP_STARTED: begin
        write_word[15:0]  = seq_sent + 16'd1;
        write_word[18:16] = (in_flight == 3'd0) ? 3'd0 : in_flight - 3'd1;
      end
      OP_DISCARDED: begin
        write_word[18:16] = (in_flight == 3'd0) ? 3'd0 : in_flight - 3'd1;
      end
      OP_ACTIVATE: begin
        write_word[15:0]  = stage_seq;
        write_word[18:16] = stage_clear ? 3'd0 : in_flight;
      end
      OP_DISPATCH: begin
        write_word[18:16] = (in_flight == 3'd7) ? 3'd7 : in_flight + 3'd1;
      end
      default: ;
    endcase
  end

  assign dispatch_seq = seq_sent + 16'(in_flight);
  assign host_data    = current;

  ram_sdp_512x36 memory (
    .clk   (clk),
    .write (write),
    .waddr ({1'b0, stage_flow}),
    .wdata ({17'b0, write_word}),
    .read  (grant),
    .raddr ({1'b0, grant_flow}),
    .rdata (read_word)
  );

endmodule
