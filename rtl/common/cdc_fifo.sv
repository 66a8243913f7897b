// Asynchronous FIFO with gray pointers, reset as a whole from either side.
module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 32,             // a power of two
  localparam int ADDR = $clog2(DEPTH)
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_mark,     // counted word, such as a frame end
  output logic             wr_up,       // both sides out of reset and running
  output logic             wr_flush,    // one cycle, contents lost to a read side reset
  output logic [ADDR:0]    wr_marks_pending,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_mark,
  output logic [ADDR:0]    rd_words,
  output logic [ADDR:0]    rd_marks,
  output logic             rd_up,       // both sides out of reset and running
  output logic             rd_flush,    // one cycle, contents lost to a write side reset
  output logic [ADDR:0]    rd_marks_pending,
  output logic             rd_write_alive  // write side out of reset, as seen here
);

  if (DEPTH < 2 || DEPTH != (1 << ADDR)) begin : g_depth_check
    $error("cdc_fifo DEPTH must be a power of two");
  end

  // GRAY CODE
  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // STORAGE
  // A register array, mapped to LUT RAM by synthesis. A word is read only after its write
  // pointer has crossed, so the asynchronous read never sees a word being written.
  logic [WIDTH:0] storage [DEPTH];

  // RESET HANDSHAKE
  // Each side clears its alive flag with its own reset and sets it again only after the far
  // side has seen it clear, so a reset of either side, however short, stops both. A side
  // sees the far flag, and the far side's view of its own, only through synchronizers of
  // its own clock, so wr_up and rd_up are registered values of their domain. A far reset
  // therefore stops the near side two or three near edges after it asserts.
  logic write_alive;
  logic write_peer;                     // read side alive, seen here
  logic write_echo;                     // read side sees the write side alive
  logic write_ran;
  logic read_alive;
  logic read_peer;
  logic read_echo;
  logic read_ran;

  sync_bit #(.RESET_VALUE (1'b0)) u_write_peer (.clk (wr_clk), .rst_n (wr_rst_n), .d (read_alive),  .q (write_peer));
  sync_bit #(.RESET_VALUE (1'b1)) u_write_echo (.clk (wr_clk), .rst_n (wr_rst_n), .d (read_peer),   .q (write_echo));
  sync_bit #(.RESET_VALUE (1'b0)) u_read_peer  (.clk (rd_clk), .rst_n (rd_rst_n), .d (write_alive), .q (read_peer));
  sync_bit #(.RESET_VALUE (1'b1)) u_read_echo  (.clk (rd_clk), .rst_n (rd_rst_n), .d (write_peer),  .q (read_echo));

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)       write_alive <= 1'b0;
    else if (!write_echo) write_alive <= 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)      read_alive <= 1'b0;
    else if (!read_echo) read_alive <= 1'b1;
  end

  assign rd_write_alive = read_peer;

  assign wr_up    = write_alive && write_peer && write_echo;
  assign rd_up    = read_alive && read_peer && read_echo;
  assign wr_flush = write_ran && !wr_up;
  assign rd_flush = read_ran && !rd_up;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) write_ran <= 1'b0;
    else           write_ran <= wr_up;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) read_ran <= 1'b0;
    else           read_ran <= rd_up;
  end

  // POINTERS
  logic [ADDR:0] write_count;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_marks;
  logic [ADDR:0] write_marks_gray;
  logic [ADDR:0] read_count;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_marks;
  logic [ADDR:0] read_marks_gray;

  // WRITE SIDE
  logic [ADDR:0]      read_gray_at_write;
  logic [ADDR:0]      read_marks_gray_at_write;
  logic [1:0][ADDR:0] read_marks_late;  // two cycles behind the synchronizer
  logic               write_accept;
  logic               write_full;

  sync_bit #(.WIDTH (ADDR + 1)) u_read_gray (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (read_gray), .q (read_gray_at_write)
  );

  sync_bit #(.WIDTH (ADDR + 1)) u_read_marks (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (read_marks_gray), .q (read_marks_gray_at_write)
  );

  // The full flag is a register. Both candidates for the next count are compared with the
  // read pointer in gray code, so no decode or subtraction sits in front of the write enable
  // (a 125 MHz writer missed its period through them). It sees a read one cycle later than
  // the pointer does, which only keeps the FIFO full for a cycle longer.
  localparam logic [ADDR:0] FULL_FLIP = (ADDR + 1)'(3) << (ADDR - 1);

  logic [ADDR:0] write_gray_next;       // gray of write_count + 1
  logic [ADDR:0] write_marks_gray_next; // gray of write_marks + 1
  logic [ADDR:0] full_pattern;

  assign full_pattern = read_gray_at_write ^ FULL_FLIP;

  assign wr_ready     = wr_up && !write_full;
  assign write_accept = wr_valid && wr_ready;

  // A read side reset returns its mark count to zero at once, and the synchronizer can show
  // that a cycle before this side stops. The count used at the flush is two cycles older, so
  // a mark read just before the reset may be counted as lost.
  assign wr_marks_pending = write_marks - from_gray(read_marks_late[1]);

  always_ff @(posedge wr_clk) begin
    if (write_accept) storage[write_count[ADDR-1:0]] <= {wr_mark, wr_data};
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count           <= '0;
      write_gray            <= '0;
      write_gray_next       <= to_gray((ADDR + 1)'(1));
      write_marks           <= '0;
      write_marks_gray      <= '0;
      write_marks_gray_next <= to_gray((ADDR + 1)'(1));
      write_full            <= 1'b0;
      read_marks_late       <= '0;
    end else if (!wr_up) begin
      write_count           <= '0;
      write_gray            <= '0;
      write_gray_next       <= to_gray((ADDR + 1)'(1));
      write_marks           <= '0;
      write_marks_gray      <= '0;
      write_marks_gray_next <= to_gray((ADDR + 1)'(1));
      write_full            <= 1'b0;
      read_marks_late       <= '0;
    end else begin
      write_full      <= write_accept ? write_gray_next == full_pattern : write_gray == full_pattern;
      read_marks_late <= {read_marks_late[0], read_marks_gray_at_write};
      if (write_accept) begin
        write_count     <= write_count + 1'b1;
        write_gray      <= write_gray_next;
        write_gray_next <= to_gray(write_count + (ADDR + 1)'(2));
        if (wr_mark) begin
          write_marks           <= write_marks + 1'b1;
          write_marks_gray      <= write_marks_gray_next;
          write_marks_gray_next <= to_gray(write_marks + (ADDR + 1)'(2));
        end
      end
    end
  end

  // READ SIDE
  // The write pointers cross through three flops, one more than the write side's alive flag,
  // so their return to zero at a write reset arrives only after rd_up has fallen.
  logic [ADDR:0] write_gray_at_read;
  logic [ADDR:0] write_marks_gray_at_read;
  logic          read_accept;
  logic [ADDR:0] write_count_at_read;
  logic [ADDR:0] write_marks_at_read;
  logic [ADDR:0] marks_left;

  sync_bit #(.WIDTH (ADDR + 1), .STAGES (3)) u_write_gray (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (write_gray), .q (write_gray_at_read)
  );

  sync_bit #(.WIDTH (ADDR + 1), .STAGES (3)) u_write_marks (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (write_marks_gray), .q (write_marks_gray_at_read)
  );

  // rd_valid compares the gray pointers directly, because a gray decode and a
  // subtraction in front of the read enable did not fit the 125 MHz period.
  // The counts are decoded in a register stage of their own and lag by one
  // read cycle, so a mark is never seen before its word. The word count can
  // only look smaller. The mark count can go one below zero for a read cycle
  // or two after a marked word is read, and the MAC's 12-byte gap keeps it
  // from starting a frame in that window.
  assign rd_words    = rd_up ? write_count_at_read - read_count : '0;
  assign rd_marks    = rd_up ? write_marks_at_read - read_marks : '0;
  assign rd_valid    = rd_up && write_gray_at_read != read_gray;
  assign {rd_mark, rd_data} = storage[read_count[ADDR-1:0]];
  assign read_accept = rd_valid && rd_ready;

  // Marks left at a flush. A marked word read before its mark count has crossed makes the
  // difference negative, and then every mark written was read.
  assign marks_left       = write_marks_at_read - read_marks;
  assign rd_marks_pending = marks_left > (ADDR + 1)'(DEPTH) ? '0 : marks_left;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_count_at_read <= '0;
      write_marks_at_read <= '0;
    end else begin
      write_count_at_read <= from_gray(write_gray_at_read);
      write_marks_at_read <= from_gray(write_marks_gray_at_read);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count      <= '0;
      read_gray       <= '0;
      read_marks      <= '0;
      read_marks_gray <= '0;
    end else if (!rd_up) begin
      read_count      <= '0;
      read_gray       <= '0;
      read_marks      <= '0;
      read_marks_gray <= '0;
    end else if (read_accept) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
      if (rd_mark) begin
        read_marks      <= read_marks + 1'b1;
        read_marks_gray <= to_gray(read_marks + 1'b1);
      end
    end
  end

  // CHECKS
  // No transfer while the own side is in reset, nor from the fourth own edge after the far
  // reset asserted. The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       settled_wr_clk;
  logic       settled_rd_clk;
  logic [1:0] read_reset_edges;         // write edges with the read reset low, saturating
  logic [1:0] write_reset_edges;

  settle_counter u_settle_wr (.clk (wr_clk), .settled (settled_wr_clk));
  settle_counter u_settle_rd (.clk (rd_clk), .settled (settled_rd_clk));

  initial read_reset_edges  = '0;
  initial write_reset_edges = '0;

  always_ff @(posedge wr_clk) begin
    if (settled_wr_clk && wr_valid && wr_ready) begin
      assert (wr_rst_n) else $error("cdc_fifo: write taken while the write side is in reset");
      assert (rd_rst_n || read_reset_edges != 2'd3) else $error("cdc_fifo: write taken four edges into a read side reset");
    end
    read_reset_edges <= rd_rst_n ? 2'd0 : read_reset_edges + 2'(read_reset_edges != 2'd3);
  end

  always_ff @(posedge rd_clk) begin
    if (settled_rd_clk && rd_valid && rd_ready) begin
      assert (rd_rst_n) else $error("cdc_fifo: read taken while the read side is in reset");
      assert (wr_rst_n || write_reset_edges != 2'd3) else $error("cdc_fifo: read taken four edges into a write side reset");
    end
    write_reset_edges <= wr_rst_n ? 2'd0 : write_reset_edges + 2'(write_reset_edges != 2'd3);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
