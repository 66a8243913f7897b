// Pipelined 256-entry min-heap of one egress port, ordered by (due tick, wire bytes, flow).
module port_heap (
  input  logic        clk,
  input  logic        rst_n,

  // OPERATION, ONE EVERY TWO CYCLES
  input  logic        op_valid,
  input  logic        op_pop,            // 0 inserts op_entry, 1 removes the head
  input  logic [51:0] op_entry,          // {due_tick[31:0], wire_bytes[10:0], flow[7:0], generation}
  output logic        op_ready,

  // HEAD
  output logic        head_valid,
  output logic [51:0] head_entry,
  output logic [8:0]  count
);

  // A token moves one level down per cycle and tokens enter at most every
  // second cycle, so two tokens are always two or more levels apart and each
  // level is read and written for one token at a time. Each node keeps the
  // free places of both child subtrees, and a child is empty exactly when its
  // subtree is all free.

  localparam int LEVELS      = 8;
  localparam int ENTRY_BITS  = 52;
  localparam int PAIR_BITS   = 2 * ENTRY_BITS;
  localparam int FIRST_RAM   = 4;       // levels 1 to 3 in flops, 4 to 7 in memories as pair words

  // ORDER
  // Keys are {due_tick, wire_bytes, flow}. One 51-bit subtraction orders the
  // due ticks as serial numbers and equal due ticks by the rest, because the
  // borrow from the low bits moves the sign only when the due ticks are equal
  // or exactly 2^31 apart, where serial order is undefined anyway.
  function automatic logic precedes(input logic [50:0] a, input logic [50:0] b);
    return 1'((a - b) >> 50);
  endfunction

  function automatic logic [6:0] full_count(input int level);
    return 7'((1 << (7 - level)) - 1);
  endfunction

  // HEAD REGISTER
  logic              accepted;
  logic              accepted_previous;
  logic [51:0]       top_entry;
  logic [51:0]       root_entry;

  assign op_ready   = !accepted_previous;
  assign accepted   = op_valid && op_ready;
  assign head_valid = count != 0;
  assign head_entry = top_entry;

  // TOKENS, ONE SET PER LEVEL
  logic [LEVELS-1:0]                 token_valid;
  logic [LEVELS-1:0]                 token_pop;
  logic [LEVELS-1:0][6:0]            token_index;
  logic [LEVELS-1:0][ENTRY_BITS-1:0] token_value;
  logic [LEVELS-1:0]                 token_empty;
  logic [LEVELS-2:1][PAIR_BITS-1:0]  token_pair;

  logic [LEVELS-1:0]                 next_valid;
  logic [LEVELS-1:0]                 next_pop;
  logic [LEVELS-1:0][6:0]            next_index;
  logic [LEVELS-1:0][ENTRY_BITS-1:0] next_value;
  logic [LEVELS-1:0]                 next_empty;
  logic [LEVELS-2:1][PAIR_BITS-1:0]  next_pair;

  // LEVEL STORAGE PORTS
  logic [LEVELS-1:1]                 pair_read;
  logic [LEVELS-1:1][5:0]            pair_read_index;
  logic [LEVELS-1:1][PAIR_BITS-1:0]  pair_read_data;
  logic [LEVELS-1:1]                 pair_write;
  logic [LEVELS-1:1][5:0]            pair_write_index;
  logic [LEVELS-1:1][PAIR_BITS-1:0]  pair_write_data;

  logic [LEVELS-2:0][1:0][6:0]       free_read;
  logic [LEVELS-2:0]                 free_write;
  logic [LEVELS-2:0][1:0][6:0]       free_write_value;

  logic                              root_write;
  logic [51:0]                       root_write_data;

  // TOP STAGE
  logic              top_write;
  logic [51:0]       top_write_data;
  logic              top_read_level1;

  always_comb begin
    top_write       = 1'b0;
    top_write_data  = top_entry;
    top_read_level1 = 1'b0;
    next_valid[0]   = 1'b0;
    next_pop[0]     = 1'b0;
    next_index[0]   = '0;
    next_value[0]   = op_entry;
    next_empty[0]   = count == 9'd1;

    if (accepted && !op_pop) begin
      if (count == 9'd0) begin
        top_write      = 1'b1;
        top_write_data = op_entry;
      end else begin
        next_valid[0] = 1'b1;
        if (precedes(op_entry[51:1], top_entry[51:1])) begin
          top_write      = 1'b1;
          top_write_data = op_entry;
          next_value[0]  = top_entry;
        end
      end
    end

    if (accepted && op_pop && count >= 9'd2) begin
      top_write       = 1'b1;
      top_write_data  = root_entry;
      next_valid[0]   = 1'b1;
      next_pop[0]     = 1'b1;
      top_read_level1 = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_previous <= 1'b0;
      count             <= '0;
    end else begin
      accepted_previous <= accepted;
      if (accepted) count <= op_pop ? count - 9'd1 : count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (top_write) top_entry <= top_write_data;
  end

  // ROOT STEP
  logic [1:0][6:0] root_free;
  logic [1:0]      root_child_valid;
  logic            root_value_first;
  logic            root_side;
  logic            root_smaller;
  logic [1:0][6:0] root_free_new;

  assign root_free        = free_read[0];
  assign root_child_valid = {root_free[1] != full_count(0), root_free[0] != full_count(0)};
  assign root_value_first = precedes(token_value[0][51:1], root_entry[51:1]);
  assign root_side        = root_free[1] > root_free[0];
  assign root_smaller     = (&root_child_valid) ? precedes(pair_read_data[1][103:53], pair_read_data[1][51:1])
                                                : root_child_valid[1];

  always_comb begin
    root_write      = 1'b0;
    root_write_data = root_entry;
    root_free_new   = root_free;
    free_write[0]   = 1'b0;
    next_valid[1]   = 1'b0;
    next_pop[1]     = token_pop[0];
    next_index[1]   = '0;
    next_value[1]   = token_value[0];
    next_empty[1]   = 1'b0;
    next_pair[1]    = pair_read_data[1];

    if (token_valid[0] && !token_pop[0]) begin
      root_write = 1'b1;
      if (token_empty[0]) begin
        root_write_data = token_value[0];
      end else begin
        root_write_data          = root_value_first ? token_value[0] : root_entry;
        next_value[1]            = root_value_first ? root_entry : token_value[0];
        next_valid[1]            = 1'b1;
        next_index[1]            = {6'b0, root_side};
        next_empty[1]            = root_free[root_side] == full_count(0);
        root_free_new[root_side] = root_free[root_side] - 7'd1;
        free_write[0]            = 1'b1;
      end
    end

    if (token_valid[0] && token_pop[0] && (|root_child_valid)) begin
      root_write                  = 1'b1;
      root_write_data             = root_smaller ? pair_read_data[1][103:52] : pair_read_data[1][51:0];
      root_free_new[root_smaller] = root_free[root_smaller] + 7'd1;
      free_write[0]               = 1'b1;
      next_valid[1]               = 1'b1;
      next_index[1]               = {6'b0, root_smaller};
    end
  end

  assign free_write_value[0] = root_free_new;

  // INNER STEPS
  for (genvar level = 1; level < LEVELS - 1; level++) begin : step
    logic [6:0]           index;
    logic [PAIR_BITS-1:0] pair_here;
    logic [51:0]          node;
    logic [51:0]          sibling;
    logic [PAIR_BITS-1:0] children;
    logic [1:0][6:0]      free_now;
    logic [1:0][6:0]      free_new;
    logic [1:0]           child_valid;
    logic                 inserts;
    logic                 pops;
    logic                 side;
    logic                 value_first;
    logic                 child_first;       // child 1 precedes child 0
    logic [1:0]           mode;
    logic                 select;
    logic [51:0]          select_high;
    logic [51:0]          select_low;
    logic [51:0]          node_new;

    assign index       = token_index[level];
    assign pair_here   = token_pop[level] ? token_pair[level] : pair_read_data[level];
    assign node        = index[0] ? pair_here[103:52] : pair_here[51:0];
    assign sibling     = index[0] ? pair_here[51:0]   : pair_here[103:52];
    assign free_now    = free_read[level];
    assign children    = pair_read_data[level + 1];
    assign child_valid = {free_now[1] != full_count(level), free_now[0] != full_count(level)};
    assign inserts     = token_valid[level] && !token_pop[level];
    assign pops        = token_valid[level] && token_pop[level] && (|child_valid);
    assign side        = free_now[1] > free_now[0];
    assign value_first = precedes(token_value[level][51:1], node[51:1]);
    assign child_first = precedes(children[103:53], children[51:1]);

    // The two comparisons only drive the last select before the registers
    // and memories, which keeps this step within one cycle at 67 MHz.
    always_comb begin
      if (token_pop[level]) mode = (&child_valid) ? 2'd2 : {1'b0, child_valid[1]};
      else                  mode = token_empty[level] ? 2'd1 : 2'd3;
      case (mode)
        2'd0:    select = 1'b0;
        2'd1:    select = 1'b1;
        2'd2:    select = child_first;
        default: select = value_first;
      endcase
    end

    assign select_high = token_pop[level] ? children[103:52] : token_value[level];
    assign select_low  = token_pop[level] ? children[51:0]   : node;
    assign node_new    = select ? select_high : select_low;

    // Both counts are stepped ahead, so the late select only picks one
    always_comb begin
      for (int child = 0; child < 2; child++) begin
        free_new[child] = free_now[child];
        if (inserts && side == 1'(child)) free_new[child] = free_now[child] - 7'd1;
        if (pops && select == 1'(child))  free_new[child] = free_now[child] + 7'd1;
      end
    end

    assign pair_write[level]   = inserts || pops;
    assign free_write[level]   = (inserts && !token_empty[level]) || pops;
    assign next_valid[level+1] = (inserts && !token_empty[level]) || pops;
    assign next_pop[level+1]   = token_pop[level];
    assign next_index[level+1] = {index[5:0], token_pop[level] ? select : side};
    assign next_value[level+1] = select ? node : token_value[level];
    assign next_empty[level+1] = free_now[side] == full_count(level);

    if (level < LEVELS - 2) begin : carry
      assign next_pair[level+1] = children;
    end

    assign free_write_value[level] = free_new;
    assign pair_write_index[level] = index[6:1];
    assign pair_write_data[level]  = index[0] ? {node_new, sibling} : {sibling, node_new};
  end

  // LEAF STEP
  // An insert reaches the leaves only into an empty node, and a pop that
  // reaches them has nothing left to move up.
  logic [6:0]  leaf_index;
  logic [51:0] leaf_sibling;

  assign leaf_index                   = token_index[LEVELS-1];
  assign leaf_sibling                 = leaf_index[0] ? pair_read_data[LEVELS-1][51:0] : pair_read_data[LEVELS-1][103:52];
  assign pair_write[LEVELS-1]         = token_valid[LEVELS-1] && !token_pop[LEVELS-1];
  assign pair_write_index[LEVELS-1]   = leaf_index[6:1];
  assign pair_write_data[LEVELS-1]    = leaf_index[0] ? {token_value[LEVELS-1], leaf_sibling}
                                                      : {leaf_sibling, token_value[LEVELS-1]};

  // READ ADDRESSES
  // Level L is read for an insert token now at level L-1 (children of its
  // node) or for a pop token now at level L-2 (children of the child it has
  // just promoted).
  always_comb begin
    pair_read       = '0;
    pair_read_index = '0;
    pair_read[1]    = top_read_level1 || (token_valid[0] && !token_pop[0]);
    for (int level = 1; level < LEVELS; level++) begin
      if (token_valid[level-1] && !token_pop[level-1]) begin
        pair_read[level]       = 1'b1;
        pair_read_index[level] = token_index[level-1][5:0];
      end
      if (level >= 2 && token_valid[level-2] && token_pop[level-2] && next_valid[level-1]) begin
        pair_read[level]       = 1'b1;
        pair_read_index[level] = next_index[level-1][5:0];
      end
    end
  end

  // TOKEN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) token_valid <= '0;
    else        token_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    token_pop   <= next_pop;
    token_index <= next_index;
    token_value <= next_value;
    token_empty <= next_empty;
    token_pair  <= next_pair;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (accepted) assert (op_pop ? count != 9'd0 : count != 9'd256);
    if (token_valid[LEVELS-1] && !token_pop[LEVELS-1]) assert (token_empty[LEVELS-1]);
  end

  // ROOT NODE
  always_ff @(posedge clk) begin
    if (root_write) root_entry <= root_write_data;
  end

  // FREE COUNTS
  for (genvar level = 0; level < LEVELS - 1; level++) begin : counts
    localparam int WIDTH = 7 - level;
    localparam int NODES = 1 << level;

    logic [NODES-1:0][1:0][WIDTH-1:0] free;
    logic [6:0]                       node_index;

    assign node_index = token_index[level] & 7'(NODES - 1);
    assign free_read[level][0] = 7'(free[node_index][0]);
    assign free_read[level][1] = 7'(free[node_index][1]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free <= '1;
      end else if (free_write[level]) begin
        free[node_index][0] <= WIDTH'(free_write_value[level][0]);
        free[node_index][1] <= WIDTH'(free_write_value[level][1]);
      end
    end
  end

  // PAIR STORAGE IN FLOPS
  for (genvar level = 1; level < FIRST_RAM; level++) begin : flop_level
    localparam int WORDS = 1 << (level - 1);

    logic [WORDS-1:0][PAIR_BITS-1:0] pairs;
    logic [5:0]                      read_index;

    always_ff @(posedge clk) begin
      if (pair_read[level]) read_index <= pair_read_index[level] & 6'(WORDS - 1);
      if (pair_write[level]) pairs[pair_write_index[level] & 6'(WORDS - 1)] <= pair_write_data[level];
    end

    assign pair_read_data[level] = pairs[read_index];
  end

  // PAIR STORAGE IN MEMORIES
  for (genvar level = FIRST_RAM; level < LEVELS; level++) begin : memory_level
    /* verilator lint_off UNUSEDSIGNAL */
    logic [107:0] read_word;   // bits 107:104 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic         bypass;
    logic [103:0] bypass_data;

    for (genvar slice = 0; slice < 3; slice++) begin : slice_ram
      logic [35:0] write_slice;
      assign write_slice = 36'({4'b0, pair_write_data[level]} >> (36 * slice));

      ram_sdp_512x36 ram (
        .clk   (clk),
        .write (pair_write[level]),
        .waddr ({3'b0, pair_write_index[level]}),
        .wdata (write_slice),
        .read  (pair_read[level]),
        .raddr ({3'b0, pair_read_index[level]}),
        .rdata (read_word[36*slice +: 36])
      );
    end

    // A read and a write of one word on the same edge return the new word
    always_ff @(posedge clk) begin
      if (pair_read[level]) begin
        bypass      <= pair_write[level] && pair_write_index[level] == pair_read_index[level];
        bypass_data <= pair_write_data[level];
      end
    end

    assign pair_read_data[level] = bypass ? bypass_data : read_word[103:0];
  end

endmodule
