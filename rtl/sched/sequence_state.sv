// Per-flow sequence state (seq_sent, seq_next, in_flight) with one read-modify-write per cycle and the dispatched-frame tokens of each port.
module sequence_state
  import aoip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // TOKENS, ONE PER DISPATCHED FRAME
  input  logic                           token_push,
  input  logic                           token_port,
  input  logic [7:0]                     token_flow,
  input  logic [31:0]                    token_due,
  input  logic [8:0]                     token_cycles,
  input  logic [15:0]                    token_seq,
  input  logic                           token_earlier,      // its entry was queued before the last jump tick
  input  logic                           jump,               // a jump tick in this cycle

  // EGRESS EVENTS
  input  logic [NUM_PORTS-1:0]           frame_started_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_started_flow,
  input  logic [NUM_PORTS-1:0]           frame_discarded_valid,
  input  logic [NUM_PORTS-1:0][7:0]      frame_discarded_flow,

  // FLOW PIPELINE, ALWAYS GRANTED
  input  logic                           stage_valid,
  input  logic                           stage_activate,     // 0 reads for the host
  input  logic [7:0]                     stage_flow,
  input  logic [15:0]                    stage_initial,
  output logic                           host_valid,         // two cycles after a read
  output logic [18:0]                    host_data,          // {in_flight, seq_sent}

  // DISPATCH
  input  logic                           dispatch_request,
  input  logic [7:0]                     dispatch_flow,
  output logic                           dispatch_grant,
  output logic [15:0]                    dispatch_seq,       // the cycle after the grant

  // FRAMES LEAVING THE EGRESS, FOR THE LOOK-AHEAD
  output logic [NUM_PORTS-1:0]           retire_valid,
  output logic [NUM_PORTS-1:0][31:0]     retire_due,
  output logic [NUM_PORTS-1:0][8:0]      retire_cycles,
  output logic [NUM_PORTS-1:0]           retire_current      // dispatched since the last jump tick
);

  localparam int DEPTH         = PORT_QUOTA;
  localparam int POINTER_BITS  = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  function automatic logic [POINTER_BITS-1:0] after(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  typedef enum logic [2:0] {
    OP_STARTED,
    OP_DISCARDED,
    OP_ACTIVATE,
    OP_DISPATCH,
    OP_READ
  } operation_t;

  // TOKEN QUEUES
  // The egress takes tokens in order, so the k-th event of a port belongs to
  // its k-th token. A token is outstanding from dispatch to its start or
  // discard, which lies inside the time its buffer is held, so at most
  // PORT_QUOTA tokens are outstanding per port. Tokens of a flow activated
  // again are foreign: their events leave the sequence state alone. Tokens
  // outstanding at a jump tick are earlier ones, whose events leave the
  // look-ahead alone.
  typedef struct packed {
    logic [7:0]  flow;
    logic [31:0] due;
    logic [8:0]  cycles;
    logic [15:0] seq;
  } token_t;

  logic [NUM_PORTS-1:0][DEPTH-1:0]         token_valid;
  logic [NUM_PORTS-1:0][DEPTH-1:0]         token_done;       // its event has arrived
  logic [NUM_PORTS-1:0][DEPTH-1:0]         token_started;
  logic [NUM_PORTS-1:0][DEPTH-1:0]         token_foreign;
  logic [NUM_PORTS-1:0][DEPTH-1:0]         token_earlier_flag;
  token_t [NUM_PORTS-1:0][DEPTH-1:0]       tokens;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]  head;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]  tail;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]  marked;           // next token to take an event

  logic [NUM_PORTS-1:0]                    head_ready;       // head token's event has arrived
  logic [NUM_PORTS-1:0]                    head_bypass;      // foreign, retired without the memory
  logic [NUM_PORTS-1:0]                    pop;
  token_t [NUM_PORTS-1:0]                  head_token;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : head_of
    assign head_token[port]  = tokens[port][head[port]];
    assign head_ready[port]  = token_valid[port][head[port]] && token_done[port][head[port]];
    assign head_bypass[port] = head_ready[port] && token_foreign[port][head[port]];
  end

  // ARBITRATION
  // The flow pipeline's operation first, because that pipeline never
  // stalls, then events, so that a dispatch reads in_flight after every start
  // and discard reported before it, then the dispatch.
  logic        grant;
  operation_t  grant_operation;
  logic [7:0]  grant_flow;
  logic [15:0] grant_value;
  logic        event_port;
  logic        event_granted;

  always_comb begin
    grant           = 1'b1;
    grant_operation = OP_READ;
    grant_flow      = stage_flow;
    grant_value     = stage_initial;
    dispatch_grant  = 1'b0;
    event_granted   = 1'b0;
    event_port      = (head_ready[0] && !head_bypass[0]) ? 1'b0 : 1'b1;

    if (stage_valid) begin
      grant_operation = stage_activate ? OP_ACTIVATE : OP_READ;
    end else if ((head_ready[0] && !head_bypass[0]) || (head_ready[1] && !head_bypass[1])) begin
      event_granted   = 1'b1;
      grant_flow      = head_token[event_port].flow;
      grant_value     = head_token[event_port].seq;
      grant_operation = token_started[event_port][head[event_port]] ? OP_STARTED : OP_DISCARDED;
    end else if (dispatch_request) begin
      grant_operation = OP_DISPATCH;
      grant_flow      = dispatch_flow;
      dispatch_grant  = 1'b1;
    end else begin
      grant           = 1'b0;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : retire
    assign pop[port]           = head_bypass[port] || (event_granted && event_port == 1'(port));
    assign retire_valid[port]  = pop[port];
    assign retire_due[port]    = head_token[port].due;
    assign retire_cycles[port] = head_token[port].cycles;
    assign retire_current[port] = !token_earlier_flag[port][head[port]] && !jump;
  end

  // TOKEN UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid        <= '0;
      token_done         <= '0;
      token_foreign      <= '0;
      token_earlier_flag <= '0;
      head               <= '0;
      tail          <= '0;
      marked        <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (pop[port]) begin
          token_valid[port][head[port]] <= 1'b0;
          token_done[port][head[port]]  <= 1'b0;
          head[port]                    <= after(head[port]);
        end
        if (frame_started_valid[port] || frame_discarded_valid[port]) begin
          token_done[port][marked[port]]    <= 1'b1;
          token_started[port][marked[port]] <= frame_started_valid[port];
          marked[port]                      <= after(marked[port]);
        end
        if (jump) token_earlier_flag[port] <= '1;
        if (token_push && token_port == 1'(port)) begin
          token_valid[port][tail[port]]        <= 1'b1;
          token_foreign[port][tail[port]]      <= 1'b0;
          token_earlier_flag[port][tail[port]] <= token_earlier || jump;
          tokens[port][tail[port]]             <= '{token_flow, token_due, token_cycles, token_seq};
          tail[port]                           <= after(tail[port]);
        end
        for (int entry = 0; entry < DEPTH; entry++)
          if (stage_valid && stage_activate && token_valid[port][entry] && tokens[port][entry].flow == stage_flow)
            token_foreign[port][entry] <= 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (token_push && token_port == 1'(port)) assert (!token_valid[port][tail[port]]);
        if (frame_started_valid[port] || frame_discarded_valid[port]) begin
          assert (!(frame_started_valid[port] && frame_discarded_valid[port]));
          assert (token_valid[port][marked[port]] && !token_done[port][marked[port]]);
          assert (tokens[port][marked[port]].flow
                  == (frame_started_valid[port] ? frame_started_flow[port] : frame_discarded_flow[port]));
        end
      end
      if (token_push && stage_valid && stage_activate) assert (token_flow != stage_flow);
    end
  end

  // READ STAGE
  // The state word is {in_flight, seq_next, seq_sent}, 37 bits in two blocks.
  logic [36:0] read_word;
  logic        stage_granted;
  operation_t  stage_operation;
  logic [7:0]  stage_grant_flow;
  logic [15:0] stage_grant_value;
  logic        bypass;
  logic [36:0] bypass_word;

  logic        write;
  logic [36:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_granted <= 1'b0;
    else        stage_granted <= grant;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage_operation   <= grant_operation;
      stage_grant_flow  <= grant_flow;
      stage_grant_value <= grant_value;
      bypass            <= write && stage_grant_flow == grant_flow;
      bypass_word       <= write_word;
    end
  end

  // UPDATE STAGE
  logic [36:0] current;
  logic [15:0] seq_sent;
  logic [15:0] seq_next;
  logic [4:0]  in_flight;
  logic [4:0]  in_flight_less;
  logic [15:0] after_start;

  assign current        = bypass ? bypass_word : read_word;
  assign seq_sent       = current[15:0];
  assign seq_next       = current[31:16];
  assign in_flight      = current[36:32];
  assign in_flight_less = (in_flight == 5'd0) ? 5'd0 : in_flight - 5'd1;
  assign after_start    = stage_grant_value + 16'd1;

  // A start moves seq_sent only forward, so starts out of order (a flow
  // moved to the other port) never hand out a number twice.
  always_comb begin
    logic [15:0] lead;
    logic [15:0] sent;
    write      = stage_granted && stage_operation != OP_READ;
    write_word = current;
    lead       = after_start - seq_sent;
    sent       = (lead != 16'd0 && !lead[15]) ? after_start : seq_sent;
    case (stage_operation)
      OP_STARTED: begin
        write_word[15:0]  = sent;
        write_word[36:32] = in_flight_less;
        if (in_flight_less == 5'd0) write_word[31:16] = sent;
      end
      OP_DISCARDED: begin
        write_word[36:32] = in_flight_less;
        if (in_flight_less == 5'd0) write_word[31:16] = seq_sent;
      end
      OP_ACTIVATE: write_word = {5'd0, stage_grant_value, stage_grant_value};
      OP_DISPATCH: begin
        write_word[31:16] = seq_next + 16'd1;
        write_word[36:32] = (in_flight == 5'd31) ? 5'd31 : in_flight + 5'd1;
      end
      default: ;
    endcase
  end

  assign dispatch_seq = seq_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_valid <= 1'b0;
    else        host_valid <= stage_granted && stage_operation == OP_READ;
  end

  always_ff @(posedge clk) begin
    host_data <= {(in_flight > 5'd7) ? 3'd7 : in_flight[2:0], seq_sent};
  end

  // STATE MEMORY
  // verilator lint_off UNUSEDSIGNAL
  // The numbers use bits 31:0 of their block and in_flight bits 4:0 of its own.
  logic [35:0] numbers_word;
  logic [35:0] in_flight_word;
  // verilator lint_on UNUSEDSIGNAL

  ram_sdp_512x36 numbers (
    .clk   (clk),
    .write (write),
    .waddr ({1'b0, stage_grant_flow}),
    .wdata ({4'h0, write_word[31:0]}),
    .read  (grant),
    .raddr ({1'b0, grant_flow}),
    .rdata (numbers_word)
  );

  ram_sdp_512x36 in_flight_count (
    .clk   (clk),
    .write (write),
    .waddr ({1'b0, stage_grant_flow}),
    .wdata ({31'd0, write_word[36:32]}),
    .read  (grant),
    .raddr ({1'b0, grant_flow}),
    .rdata (in_flight_word)
  );

  assign read_word = {in_flight_word[4:0], numbers_word[31:0]};

endmodule
