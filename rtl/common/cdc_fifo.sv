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
  output logic [ADDR:0]    rd_marks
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
  // The read side is reset with either side. The write side has its own reset and flushes
  // synchronously when it sees the read side go down, which lets it count what was lost.
  // read_up rises only after the read side has seen write_up low, so the write side never
  // misses a read side reset however short, and neither side runs until both are up.
  // The read side reset clears read_up_at_write at once, so wr_ready and wr_up fall in the
  // write cycle in which it asserts. Its release reaches the write side through u_rd_seen.
  logic rd_side_rst_n;
  logic rd_seen_rst_n;
  logic write_up;
  logic read_up;
  logic write_up_at_read;
  logic read_up_at_write;

  reset_sync u_rd_reset (.clk (rd_clk), .rst_in_n (wr_rst_n & rd_rst_n), .rst_out_n (rd_side_rst_n));
  reset_sync u_rd_seen  (.clk (wr_clk), .rst_in_n (rd_side_rst_n),       .rst_out_n (rd_seen_rst_n));

  sync_bit #(.RESET_VALUE (1'b1)) u_write_up (
    .clk (rd_clk), .rst_n (rd_side_rst_n), .d (write_up), .q (write_up_at_read)
  );

  sync_bit #(.RESET_VALUE (1'b0)) u_read_up (
    .clk (wr_clk), .rst_n (rd_seen_rst_n), .d (read_up), .q (read_up_at_write)
  );

  // POINTERS
  logic [ADDR:0] write_count;
  logic [ADDR:0] read_count;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_marks;
  logic [ADDR:0] read_marks_gray;

  // WRITE SIDE
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_marks;
  logic [ADDR:0] write_marks_gray;
  logic [ADDR:0] read_gray_at_write;
  logic [ADDR:0] read_marks_gray_at_write;
  logic [1:0][ADDR:0] read_marks_late; // two cycles behind read_up_at_write
  logic          write_accept;
  logic          write_full;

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
  logic [ADDR:0] full_pattern;

  assign full_pattern = read_gray_at_write ^ FULL_FLIP;

  assign wr_ready     = wr_up && !write_full;
  assign write_accept = wr_valid && wr_ready;
  assign wr_flush     = write_up && !read_up_at_write;
  assign wr_up        = write_up && read_up_at_write;

  assign wr_marks_pending = write_marks - from_gray(read_marks_late[1]);

  always_ff @(posedge wr_clk) begin
    if (write_accept) storage[write_count[ADDR-1:0]] <= {wr_mark, wr_data};
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_up         <= 1'b0;
      write_count      <= '0;
      write_gray       <= '0;
      write_marks      <= '0;
      write_marks_gray <= '0;
      read_marks_late  <= '0;
      write_gray_next  <= to_gray((ADDR + 1)'(1));
      write_full       <= 1'b0;
    end else begin
      if (wr_flush) begin
        write_up         <= 1'b0;
        write_count      <= '0;
        write_gray       <= '0;
        write_gray_next  <= to_gray((ADDR + 1)'(1));
        write_full       <= 1'b0;
        write_marks      <= '0;
        write_marks_gray <= '0;
      end else begin
        if (!write_up && read_up_at_write) write_up <= 1'b1;
        write_full <= write_accept ? write_gray_next == full_pattern : write_gray == full_pattern;
        if (write_accept) begin
          write_count     <= write_count + 1'b1;
          write_gray      <= write_gray_next;
          write_gray_next <= to_gray(write_count + (ADDR + 1)'(2));
          if (wr_mark) write_marks <= write_marks + 1'b1;
        end

        // The mark count crosses one write cycle after its word. A read side that sees the
        // mark then sees the word too, provided two read periods fit in one write period
        // (16 ns against 20 ns from core to tx).
        write_marks_gray <= to_gray(write_marks);
      end

      // Held at zero while down, so that the stages are settled when the crossing runs.
      if (write_up) read_marks_late <= {read_marks_late[0], read_marks_gray_at_write};
      else          read_marks_late <= '0;
    end
  end

  // READ SIDE
  logic [ADDR:0] write_gray_at_read;
  logic [ADDR:0] write_marks_gray_at_read;
  logic          read_run;
  logic          read_accept;
  logic [ADDR:0] write_count_at_read;
  logic [ADDR:0] write_marks_at_read;

  sync_bit #(.WIDTH (ADDR + 1)) u_write_gray (
    .clk (rd_clk), .rst_n (rd_side_rst_n), .d (write_gray), .q (write_gray_at_read)
  );

  sync_bit #(.WIDTH (ADDR + 1)) u_write_marks (
    .clk (rd_clk), .rst_n (rd_side_rst_n), .d (write_marks_gray), .q (write_marks_gray_at_read)
  );

  // rd_valid compares the gray pointers directly, because a gray decode and a
  // subtraction in front of the read enable did not fit the 125 MHz period.
  // The counts are decoded in a register stage of their own and lag by one
  // read cycle. The word count can only look smaller. The mark count can go
  // one below zero for up to three read cycles after an end word is read,
  // as it could before with the mark's own crossing delay, and the MAC's
  // 12-byte gap keeps it from starting a frame in that window.
  assign read_run    = read_up && write_up_at_read;
  assign rd_words    = read_run ? write_count_at_read - read_count : '0;
  assign rd_marks    = read_run ? write_marks_at_read - read_marks : '0;
  assign rd_valid    = read_run && write_gray_at_read != read_gray;
  assign {rd_mark, rd_data} = storage[read_count[ADDR-1:0]];
  assign read_accept = rd_valid && rd_ready;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      write_count_at_read <= '0;
      write_marks_at_read <= '0;
    end else begin
      write_count_at_read <= from_gray(write_gray_at_read);
      write_marks_at_read <= from_gray(write_marks_gray_at_read);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      read_up         <= 1'b0;
      read_count      <= '0;
      read_gray       <= '0;
      read_marks      <= '0;
      read_marks_gray <= '0;
    end else begin
      if (!write_up_at_read) read_up <= 1'b1;
      if (read_accept) begin
        read_count <= read_count + 1'b1;
        read_gray  <= to_gray(read_count + 1'b1);
        if (rd_mark) begin
          read_marks      <= read_marks + 1'b1;
          read_marks_gray <= to_gray(read_marks + 1'b1);
        end
      end
    end
  end

  // CHECKS
  // No transfer while the logic of either side is in reset.
  // The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic settled_wr_clk;
  logic settled_rd_clk;

  settle_counter u_settle_wr (.clk (wr_clk), .settled (settled_wr_clk));
  settle_counter u_settle_rd (.clk (rd_clk), .settled (settled_rd_clk));

  always_ff @(posedge wr_clk) begin
    if (settled_wr_clk && wr_valid && wr_ready) assert (wr_rst_n && rd_side_rst_n) else $error("cdc_fifo: write taken while a side is in reset");
  end

  always_ff @(posedge rd_clk) begin
    if (settled_rd_clk && rd_valid && rd_ready) assert (rd_side_rst_n && wr_rst_n) else $error("cdc_fifo: read taken while a side is in reset");
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
