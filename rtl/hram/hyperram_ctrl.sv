// HyperRAM controller: trace bursts at 100 MHz, host reads at 25 MHz, device start-up.
module hyperram_ctrl #(
  parameter int POWER_UP_CYCLES = 15000         // 150 us from RESET# high to the first access
) (
  input  logic        clk_hram,
  input  logic        clk_hram90,
  input  logic        rst_n,

  // TRACE STREAM FROM THE CROSSING
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_mark,                   // first word of a capture
  input  logic [6:0]  in_words,
  input  logic        urgent,                    // completed records wait in the core

  // FETCH
  input  logic        request_valid,
  input  logic [25:0] request_data,              // {address[20:4], count[8:0]}
  output logic        data_valid,
  input  logic        data_ready,
  output logic [31:0] data_word,

  // STATUS
  output logic        status_valid,
  input  logic        status_ready,              // the crossings are up
  output logic [20:0] status_data,               // {ready, captures[3:0], bursts[15:0]}

  // PINS
  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_reset_n,
  output logic        hr_rwds_o,
  output logic        hr_rwds_oe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hr_rwds_i,                 // no strobe is needed at the read clock used here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  hr_dq_o,
  output logic        hr_dq_oe,
  input  logic [7:0]  hr_dq_i
);

  localparam logic [15:0] CR0_VALUE    = 16'h8F1F;   // latency 6, fixed 2x latency
  localparam int          RESET_CYCLES = 20;         // RESET# low for 200 ns
  localparam int          BURST_WORDS  = 64;         // trace words per write burst
  localparam int          READ_WORDS   = 16;         // trace words per read burst
  localparam int          PACE_CYCLES  = 16;         // between two transfers of one handshake

  // Last step of each transaction. The idle cycle after it keeps CS# high too,
  // which makes at least five cycles of recovery, 50 ns against a tRWR of 40 ns.
  localparam logic [7:0]  WRITE_LAST   = 8'd146;
  localparam logic [7:0]  READ_LAST    = 8'd188;
  localparam logic [7:0]  CONFIG_LAST  = 8'd8;

  // START-UP
  typedef enum logic [1:0] {
    HOLD_RESET,
    POWER_UP,
    CONFIGURE,
    RUN
  } phase_t;

  phase_t      phase;
  logic [15:0] wait_count;
  logic        device_ready;

  // TRANSACTIONS
  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ,
    CONFIG
  } mode_t;

  mode_t       mode;
  logic [7:0]  step;                              // pin cycle being prepared
  logic [47:0] command;
  logic        start_write;
  logic        start_read;
  logic        start_config;

  // ADDRESSES
  logic [14:0] burst_count;                       // write bursts of this capture
  logic [15:0] bursts_written;
  logic [3:0]  captures;
  logic [16:0] fetch_block;                       // 16-word block of the next read
  logic [8:0]  fetch_remaining;                   // words still to send back
  logic [4:0]  buffer_words;                      // read words waiting to be sent
  logic [3:0]  buffer_send;                       // next buffer word to send
  logic        block_pending;

  logic [14:0] write_block;

  assign write_block = in_mark ? 15'd0 : burst_count;

  assign start_write  = phase == RUN && mode == IDLE && in_words >= 7'(BURST_WORDS) && in_valid;
  assign start_read   = phase == RUN && mode == IDLE && !start_write && block_pending && !urgent;
  assign start_config = phase == CONFIGURE && mode == IDLE && wait_count == '0;

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= HOLD_RESET;
      wait_count   <= 16'(RESET_CYCLES - 1);
      hr_reset_n   <= 1'b0;
      device_ready <= 1'b0;
    end else begin
      case (phase)
        HOLD_RESET: begin
          if (wait_count == '0) begin
            phase      <= POWER_UP;
            wait_count <= 16'(POWER_UP_CYCLES - 1);
            hr_reset_n <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        POWER_UP: begin
          if (wait_count == '0) phase <= CONFIGURE;
          else                  wait_count <= wait_count - 1'b1;
        end
        CONFIGURE: begin
          if (mode == CONFIG && step == CONFIG_LAST) begin
            phase        <= RUN;
            device_ready <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // SEQUENCE
  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      step <= '0;
    end else begin
      case (mode)
        IDLE: begin
          step <= '0;
          if (start_write)       mode <= WRITE;
          else if (start_read)   mode <= READ;
          else if (start_config) mode <= CONFIG;
        end
        WRITE:   if (step == WRITE_LAST)  mode <= IDLE; else step <= step + 1'b1;
        READ:    if (step == READ_LAST)   mode <= IDLE; else step <= step + 1'b1;
        CONFIG:  if (step == CONFIG_LAST) mode <= IDLE; else step <= step + 1'b1;
        default: mode <= IDLE;
      endcase
    end
  end

  // COMMAND
  // The word address of a write is 128 per burst, and 32 per 16-word block for a read.
  always_ff @(posedge clk_hram) begin
    if (start_write)       command <= {3'b001, 10'd0, write_block, 4'd0, 16'd0};
    else if (start_read)   command <= {3'b101, 10'd0, fetch_block, 2'd0, 16'd0};
    else if (start_config) command <= 48'h6000_0100_0000;
  end

  // WRITE DATA
  // Word w of a burst leaves on clocks 15 + 2w and 16 + 2w. The head of the
  // crossing is taken at the first of them, and its second half is kept.
  logic        data_step;                         // the first clock of a word
  logic        take_word;
  logic [15:0] second_half;
  logic        second_missing;

  assign data_step = mode == WRITE && step >= 8'd15 && step <= 8'd141 && step[0];
  assign take_word = data_step && in_valid;
  assign in_ready  = take_word;

  always_ff @(posedge clk_hram) begin
    if (data_step) begin
      second_half    <= in_data[15:0];
      second_missing <= !in_valid;
    end
  end

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      burst_count    <= '0;
      bursts_written <= '0;
      captures       <= '0;
    end else if (!status_ready) begin
      burst_count    <= '0;
      bursts_written <= '0;
      captures       <= '0;
    end else if (start_write) begin
      burst_count <= write_block + 1'b1;
      if (in_mark) begin
        captures       <= captures + 1'b1;
        bursts_written <= '0;
      end
    end else if (mode == WRITE && step == WRITE_LAST) begin
      bursts_written <= bursts_written + 1'b1;
    end
  end

  // PIN INTENT
  // Values for the pin cycle `step`. They are registered here, and the output
  // cells register them once more, so the pins show them two cycles later.
  logic       cs_n_next;
  logic       ck_rise_next;
  logic       ck_fall_next;
  logic [7:0] dq_rise_next;
  logic [7:0] dq_fall_next;
  logic       dq_oe_next;
  logic       rwds_rise_next;
  logic       rwds_fall_next;
  logic       rwds_oe_next;
  logic [2:0] command_byte;

  always_comb begin
    cs_n_next      = 1'b1;
    ck_rise_next   = 1'b0;
    ck_fall_next   = 1'b0;
    dq_rise_next   = '0;
    dq_fall_next   = '0;
    dq_oe_next     = 1'b0;
    rwds_rise_next = 1'b0;
    rwds_fall_next = 1'b0;
    rwds_oe_next   = 1'b0;
    command_byte   = '0;

    case (mode)
      // Clock n is cycle n. CA on clocks 1 to 3, data on clocks 15 to 142.
      WRITE: begin
        cs_n_next    = step > 8'd142;
        ck_rise_next = step >= 8'd1 && step <= 8'd142;
        dq_oe_next   = step <= 8'd142;
        rwds_oe_next = step >= 8'd13 && step <= 8'd142;
        if (step <= 8'd3) begin
          command_byte = step == '0 ? 3'd0 : {step[1:0] - 2'd1, 1'b0};
          dq_rise_next = command[47 - 8 * command_byte -: 8];
          dq_fall_next = step == '0 ? command[47:40] : command[39 - 8 * command_byte -: 8];
        end else if (step >= 8'd15) begin
          if (data_step) begin
            dq_rise_next   = in_data[31:24];
            dq_fall_next   = in_data[23:16];
            rwds_rise_next = !in_valid;
            rwds_fall_next = !in_valid;
          end else begin
            dq_rise_next   = second_half[15:8];
            dq_fall_next   = second_half[7:0];
            rwds_rise_next = second_missing;
            rwds_fall_next = second_missing;
          end
        end
      end

      // Clock n is high in cycles 4n - 3 and 4n - 2. A command byte is driven
      // from the cycle before its edge for two cycles.
      READ: begin
        cs_n_next    = step > 8'd184;
        ck_rise_next = step >= 8'd1 && step <= 8'd184 && (step[1:0] == 2'd1 || step[1:0] == 2'd2);
        ck_fall_next = ck_rise_next;
        dq_oe_next   = step <= 8'd11;
        command_byte = 3'(step[3:1]);
        if (step <= 8'd11) begin
          dq_rise_next = command[47 - 8 * command_byte -: 8];
          dq_fall_next = dq_rise_next;
        end
      end

      // Register write without latency, the value on clock 4.
      CONFIG: begin
        cs_n_next    = step > 8'd4;
        ck_rise_next = step >= 8'd1 && step <= 8'd4;
        dq_oe_next   = step <= 8'd4;
        if (step <= 8'd3) begin
          command_byte = step == '0 ? 3'd0 : {step[1:0] - 2'd1, 1'b0};
          dq_rise_next = command[47 - 8 * command_byte -: 8];
          dq_fall_next = step == '0 ? command[47:40] : command[39 - 8 * command_byte -: 8];
        end else if (step == 8'd4) begin
          dq_rise_next = CR0_VALUE[15:8];
          dq_fall_next = CR0_VALUE[7:0];
        end
      end

      default: ;
    endcase
  end

  // OUTPUT REGISTERS
  logic       cs_n_q;
  logic       ck_rise_q;
  logic       ck_fall_q;
  logic [7:0] dq_rise_q;
  logic [7:0] dq_fall_q;
  logic       dq_oe_q;
  logic       rwds_rise_q;
  logic       rwds_fall_q;
  logic       rwds_oe_q;

  // CS# leaves from a fabric flop, one cycle behind its intent like the
  // output cells, so it goes high at once in a reset. Its later edge only
  // adds to the hold after the last CK fall.
  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) hr_cs_n <= 1'b1;
    else        hr_cs_n <= cs_n_q;
  end

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_q      <= 1'b1;
      ck_rise_q   <= 1'b0;
      ck_fall_q   <= 1'b0;
      dq_oe_q     <= 1'b0;
      rwds_oe_q   <= 1'b0;
      hr_dq_oe    <= 1'b0;
      hr_rwds_oe  <= 1'b0;
    end else begin
      cs_n_q      <= cs_n_next;
      ck_rise_q   <= ck_rise_next;
      ck_fall_q   <= ck_fall_next;
      dq_oe_q     <= dq_oe_next;
      rwds_oe_q   <= rwds_oe_next;
      hr_dq_oe    <= dq_oe_q;
      hr_rwds_oe  <= rwds_oe_q;
    end
  end

  always_ff @(posedge clk_hram) begin
    dq_rise_q   <= dq_rise_next;
    dq_fall_q   <= dq_fall_next;
    rwds_rise_q <= rwds_rise_next;
    rwds_fall_q <= rwds_fall_next;
  end

  for (genvar i = 0; i < 8; i++) begin : g_dq
    ddr_out u_dq (.clk (clk_hram), .d0 (dq_rise_q[i]), .d1 (dq_fall_q[i]), .q (hr_dq_o[i]));
  end

  ddr_out u_rwds (.clk (clk_hram), .d0 (rwds_rise_q), .d1 (rwds_fall_q), .q (hr_rwds_o));

  // CLOCK
  // The levels cross to the 90 degree clock on its falling edge, 7.5 ns after
  // they were launched, and reach the output cell on its next rising edge, so
  // CK is high in the middle of the first DQ half of the same pin cycle.
  logic ck_rise_90;
  logic ck_fall_90;
  logic ck_rst_n;                                 // release of the two falling-edge flops

  // The falling-edge flops get a reset flop of their own. The shared reset
  // fans out to some 220 flops, and its routed delay can pass the 7.5 ns
  // that their release has.
  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) ck_rst_n <= 1'b0;
    else        ck_rst_n <= 1'b1;
  end

  always_ff @(negedge clk_hram90 or negedge ck_rst_n) begin
    if (!ck_rst_n) begin
      ck_rise_90 <= 1'b0;
      ck_fall_90 <= 1'b0;
    end else begin
      ck_rise_90 <= ck_rise_q;
      ck_fall_90 <= ck_fall_q;
    end
  end

  ddr_out u_ck   (.clk (clk_hram90), .d0 (ck_rise_90),  .d1 (ck_fall_90),  .q (hr_ck));
  ddr_out u_ck_n (.clk (clk_hram90), .d0 (!ck_rise_90), .d1 (!ck_fall_90), .q (hr_ck_n));

  // READ DATA
  // The byte of clock n's rising edge is in the input register's q0 at step
  // 4n + 2, the byte of its falling edge at step 4n + 4.
  logic [7:0]  dq_sample;
  logic        sample_step;
  logic [5:0]  read_byte;
  logic [23:0] read_shift;
  logic [31:0] read_buffer [READ_WORDS];

  for (genvar i = 0; i < 8; i++) begin : g_dq_in
    /* verilator lint_off PINCONNECTEMPTY */
    ddr_in u_dq_in (.clk (clk_hram), .d (hr_dq_i[i]), .q0 (dq_sample[i]), .q1 ());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign sample_step = mode == READ && step >= 8'd62 && step <= 8'd188 && !step[0];

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) read_byte <= '0;
    else if (start_read) read_byte <= '0;
    else if (sample_step) read_byte <= read_byte + 1'b1;
  end

  always_ff @(posedge clk_hram) begin
    if (sample_step) read_shift <= {read_shift[15:0], dq_sample};
    if (sample_step && read_byte[1:0] == 2'd3) read_buffer[read_byte[5:2]] <= {read_shift[23:0], dq_sample};
  end

  // FETCH
  // One request at a time. Blocks are read one after the other, and the next
  // is read only when every word of the previous one has been sent.
  logic [4:0] pace;
  logic       send_word;
  logic       read_done;

  assign read_done     = mode == READ && step == READ_LAST;
  assign block_pending = fetch_remaining != '0 && buffer_words == '0;
  assign data_valid    = buffer_words != '0 && pace == '0;
  assign send_word     = data_valid && data_ready;
  assign data_word     = read_buffer[buffer_send];

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      fetch_block     <= '0;
      fetch_remaining <= '0;
      buffer_words    <= '0;
      buffer_send     <= '0;
      pace            <= '0;
    end else if (!status_ready) begin
      fetch_remaining <= '0;
      buffer_words    <= '0;
      pace            <= '0;
    end else begin
      if (pace != '0) pace <= pace - 1'b1;

      if (request_valid) begin
        fetch_block     <= request_data[25:9];
        fetch_remaining <= request_data[8:0] == '0 || request_data[8:0] > 9'd256 ? 9'd256 : request_data[8:0];
      end else if (read_done) begin
        buffer_words <= fetch_remaining > 9'(READ_WORDS) ? 5'(READ_WORDS) : 5'(fetch_remaining);
        buffer_send  <= '0;
        fetch_block  <= fetch_block + 1'b1;
      end else if (send_word) begin
        buffer_words    <= buffer_words - 1'b1;
        buffer_send     <= buffer_send + 1'b1;
        fetch_remaining <= fetch_remaining - 1'b1;
        pace            <= 5'(PACE_CYCLES - 1);
      end
    end
  end

  // STATUS
  // Sent on every change and when the crossing comes up, at the same pace.
  logic [20:0] status_now;
  logic [20:0] status_sent;
  logic        status_fresh;
  logic [4:0]  status_pace;

  assign status_now   = {device_ready, captures, bursts_written};
  assign status_valid = status_ready && status_pace == '0 && (status_fresh || status_now != status_sent);
  assign status_data  = status_now;

  always_ff @(posedge clk_hram or negedge rst_n) begin
    if (!rst_n) begin
      status_sent  <= '0;
      status_fresh <= 1'b1;
      status_pace  <= '0;
    end else if (!status_ready) begin
      status_fresh <= 1'b1;
      status_pace  <= '0;
    end else begin
      if (status_pace != '0) status_pace <= status_pace - 1'b1;
      if (status_valid) begin
        status_sent  <= status_now;
        status_fresh <= 1'b0;
        status_pace  <= 5'(PACE_CYCLES - 1);
      end
    end
  end

endmodule
