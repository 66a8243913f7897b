// Gigabit MAC receiver: start of frame, FCS check and packing into receive words.
module mac_rx
  import aoip_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst_rx_n,

  // FROM RGMII_RX
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [23:0] count,            // stamp counter, loaded at the same edge as rx_data

  // TO THE BRIDGE
  output logic        out_valid,
  input  logic        out_ready,
  output rx_word_t    out_word,
  input  logic        out_up,
  output logic        dropped           // one cycle, a frame dropped because the crossing is down
);

  localparam logic [7:0]  PREAMBLE   = 8'h55;
  localparam logic [7:0]  SFD_BYTE   = 8'hD5;
  localparam logic [31:0] RESIDUE    = 32'hDEBB_20E3;
  localparam int          MIN_BODY   = 64;
  localparam int          MAX_BODY   = 1522;
  localparam int          SHORT_BODY = 8;       // one data word or less, so no full word goes early

  typedef enum logic [1:0] {
    WAIT,
    HUNT,
    BODY,
    SKIP
  } burst_t;

  typedef enum logic [1:0] {
    TAIL_IDLE,
    TAIL_FIRST,
    TAIL_LAST,
    TAIL_STATUS
  } tail_t;

  burst_t      burst;
  tail_t       tail;
  logic [10:0] body_count;              // body bytes so far, held once oversize
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_ok;                  // residue of the bytes up to the previous cycle
  logic [31:0] delay;                   // last four body bytes, oldest in 31:24
  logic [31:0] pack;                    // word being filled
  logic [1:0]  last_lane;               // lane of the last byte packed
  logic [23:0] stamp;
  logic        burst_er;
  logic        releasing;               // body bytes 4 to 1521 push a data byte out
  logic        under_four;
  logic        short_frame;
  logic        runt;
  logic        oversize;
  logic        frame_drop;              // lost whole or abandoned, no more words
  logic        frame_cut;               // a data word was refused
  logic        ending;                  // first cycle after the burst
  logic [31:0] status;
  logic        tail_cut;                // the tail's RX_LAST was refused
  logic [2:0]  lost;                    // frames lost whole, not yet in a status word
  logic        held;                    // a short frame waits for the tail before it
  logic [31:0] held_first;
  logic [31:0] held_status;

  logic        up;                      // out_up one cycle late: the crossing's state as used here

  rx_kind_t    out_kind;
  logic [1:0]  out_lane;
  logic [31:0] out_data;

  // CROSSING STATE
  // The bridge's up flag is a gate of three flops in the FIFO. Only the decision taken at an
  // SFD (drop the frame whole, and the dropped pulse) reads it directly. The offer, tail and
  // status logic read it registered once, so it reaches them through no gate. In the first
  // cycle with the crossing down a word may still be offered: the FIFO refuses it, because
  // its ready holds the up flag, and the next cycle clears every offer, the held words and
  // the lost count here. The crossing stays down for more than one cycle (cdc_fifo), and a
  // frame that starts while it is down is dropped at its SFD, so nothing else differs.
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) up <= 1'b0;
    else           up <= out_up;
  end

  // BURST
  logic sfd_seen;
  logic body_byte;

  assign sfd_seen  = rx_dv && (burst == WAIT || burst == HUNT) && rx_data == SFD_BYTE;
  assign body_byte = rx_dv && burst == BODY;

  crc32_byte u_crc (.crc_in (crc), .data (rx_data), .crc_out (crc_next));

  // DATA BYTES
  // A byte leaves the delay line once four more have arrived, so the FCS never does. Data
  // byte k leaves with body byte k + 4, in lane k mod 4, which is also body_count mod 4.
  // The length flags are set by equality with the count, which keeps carry chains out of
  // the end of frame.
  logic release_byte;
  logic word_done;
  logic first_due;

  assign release_byte = body_byte && releasing;
  assign word_done    = release_byte && body_count[1:0] == 2'd0 && body_count != 11'd4;
  assign first_due    = release_byte && body_count == 11'd8;

  // OFFERS
  logic tail_busy;
  logic refused;
  logic body_refused;
  logic offer_first;
  logic offer_data;
  logic lose_first;

  assign tail_busy    = tail != TAIL_IDLE;
  assign refused      = up && out_valid && !out_ready;
  assign body_refused = refused && !tail_busy;
  assign offer_first  = first_due && !frame_drop && up && !tail_busy && !held;
  assign lose_first   = first_due && !frame_drop && up && (tail_busy || held);
  assign offer_data   = word_done && !first_due && !frame_drop && !frame_cut && up;

  // END OF FRAME
  // A short frame can end while the tail of the frame before is still offered. It is held
  // and its tail follows that one. A second one that ends while the first still waits is
  // lost whole.
  logic        start_tail;
  logic        held_start;
  logic        hold_short;
  logic        lose_short;
  logic        end_waits;
  logic [31:0] end_status;

  assign held_start = held && !tail_busy;
  assign end_waits  = ending && !frame_drop && up && (tail_busy || held);
  assign start_tail = ending && !frame_drop && up && !tail_busy && !held;
  assign hold_short = end_waits && short_frame && (!held || held_start);
  assign lose_short = end_waits && !hold_short;

  always_comb begin
    end_status       = '0;
    end_status[31]   = frame_cut || (!oversize && (under_four || !crc_ok));
    end_status[30]   = runt;
    end_status[29]   = oversize;
    end_status[28]   = burst_er;
    end_status[27]   = frame_cut;
    end_status[23:0] = stamp;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n)       held <= 1'b0;
    else if (!up)        held <= 1'b0;
    else if (hold_short) held <= 1'b1;
    else if (held_start) held <= 1'b0;
  end

  always_ff @(posedge clk_rx) begin
    if (hold_short) begin
      held_first  <= pack;
      held_status <= end_status;
    end
  end

  // DROPPED WHILE DOWN
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) dropped <= 1'b0;
    else           dropped <= sfd_seen && !out_up;
  end

  // LOST FRAMES
  // Losses are registered before they are added, and the count is copied into a status word
  // when the word is formed. The sum is formed from registers only and the copy selects last,
  // so neither the bridge's ready nor the tail logic reaches the adder. A loss in the cycle of
  // the copy goes to the next status word.
  logic       status_load;
  logic [1:0] lost_events;
  logic [1:0] lost_events_late;
  logic [3:0] lost_sum;

  assign status_load = (start_tail && frame_cut && !short_frame) || tail == TAIL_LAST;
  assign lost_events = 2'(lose_first) + 2'(lose_short)
                     + 2'(body_refused && out_kind == RX_FIRST)
                     + 2'(refused && tail == TAIL_FIRST);
  assign lost_sum    = {1'b0, lost} + 4'(lost_events_late);

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      lost             <= '0;
      lost_events_late <= '0;
    end else if (!up) begin
      lost             <= '0;
      lost_events_late <= '0;
    end else begin
      if (status_load)         lost <= 3'(lost_events_late);
      else if (lost_sum > 4'd7) lost <= 3'd7;
      else                     lost <= lost_sum[2:0];
      lost_events_late <= lost_events;
    end
  end

  // RECEIVE SIDE
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      burst       <= WAIT;
      body_count  <= '0;
      burst_er    <= 1'b0;
      releasing   <= 1'b0;
      under_four  <= 1'b1;
      short_frame <= 1'b1;
      runt        <= 1'b1;
      oversize    <= 1'b0;
      frame_drop  <= 1'b1;
      frame_cut   <= 1'b0;
      ending      <= 1'b0;
    end else begin
      ending <= burst == BODY && !rx_dv;

      if (rx_dv) burst_er <= (burst == WAIT) ? rx_er : (burst_er || rx_er);

      unique case (burst)
        WAIT, HUNT: begin
          if (!rx_dv)                     burst <= WAIT;
          else if (rx_data == SFD_BYTE)   burst <= BODY;
          else if (rx_data == PREAMBLE)   burst <= HUNT;
          else                            burst <= SKIP;
        end
        BODY: if (!rx_dv) burst <= WAIT;
        SKIP: if (!rx_dv) burst <= WAIT;
        default: burst <= WAIT;
      endcase

      if (sfd_seen) begin
        body_count  <= '0;
        releasing   <= 1'b0;
        under_four  <= 1'b1;
        short_frame <= 1'b1;
        runt        <= 1'b1;
        oversize    <= 1'b0;
        frame_drop  <= !out_up;
        frame_cut   <= 1'b0;
      end else begin
        if (body_byte) begin
          if (!oversize) body_count <= body_count + 1'b1;
          if (body_count == 11'd3) begin
            releasing  <= 1'b1;
            under_four <= 1'b0;
          end
          if (body_count == 11'(MAX_BODY - 1))  releasing   <= 1'b0;
          if (body_count == 11'(SHORT_BODY))    short_frame <= 1'b0;
          if (body_count == 11'(MIN_BODY - 1))  runt        <= 1'b0;
          if (body_count == 11'(MAX_BODY))      oversize    <= 1'b1;
        end
        if (lose_first || (body_refused && out_kind == RX_FIRST) || (!up && burst == BODY)) begin
          frame_drop <= 1'b1;
        end
        if (body_refused && out_kind == RX_DATA) frame_cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    crc_ok <= crc == RESIDUE;

    if (sfd_seen) begin
      crc       <= '1;
      stamp     <= count;
      pack      <= '0;
      last_lane <= '0;
    end else if (body_byte) begin
      crc   <= crc_next;
      delay <= {delay[23:0], rx_data};
      if (release_byte) begin
        last_lane <= body_count[1:0];
        if (body_count[1:0] == 2'd0) pack <= {delay[31:24], 24'h0};
        else                         pack[{~body_count[1:0], 3'b000} +: 8] <= delay[31:24];
      end
    end
  end

  // WORDS TO THE BRIDGE
  // The frame being received offers its words while no tail runs, and a tail starts only
  // when the frame that owns it has ended, so the two never offer in the same cycle.
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      tail      <= TAIL_IDLE;
      tail_cut  <= 1'b0;
      out_valid <= 1'b0;
      out_kind  <= RX_DATA;
      out_lane  <= '0;
    end else if (!up) begin
      tail      <= TAIL_IDLE;
      out_valid <= 1'b0;
    end else begin
      unique case (tail)
        TAIL_IDLE: begin
          out_valid <= held_start || start_tail || offer_first || offer_data;
          if (held_start) begin
            tail_cut <= 1'b0;
            tail     <= TAIL_FIRST;
            out_kind <= RX_FIRST;
            out_lane <= 2'd0;
          end else if (start_tail) begin
            tail_cut <= 1'b0;
            out_lane <= short_frame ? 2'd0 : last_lane;
            if (short_frame) begin
              tail     <= TAIL_FIRST;
              out_kind <= RX_FIRST;
            end else if (frame_cut) begin
              tail     <= TAIL_STATUS;
              out_kind <= RX_STATUS;
              out_lane <= 2'd0;
            end else begin
              tail     <= TAIL_LAST;
              out_kind <= RX_LAST;
            end
          end else begin
            out_kind <= offer_first ? RX_FIRST : RX_DATA;
            out_lane <= 2'd0;
          end
        end

        TAIL_FIRST: begin
          if (refused) begin
            tail      <= TAIL_IDLE;
            out_valid <= 1'b0;
          end else begin
            tail     <= TAIL_LAST;
            out_kind <= RX_LAST;
          end
        end

        TAIL_LAST: begin
          tail_cut <= refused;
          tail     <= TAIL_STATUS;
          out_kind <= RX_STATUS;
          out_lane <= 2'd0;
        end

        TAIL_STATUS: begin
          if (!refused) begin
            tail      <= TAIL_IDLE;
            out_valid <= 1'b0;
          end
        end

        default: tail <= TAIL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_rx) begin
    unique case (tail)
      TAIL_IDLE: begin
        if (held_start) begin
          status   <= held_status;
          out_data <= held_first;
        end else if (start_tail) begin
          status   <= end_status;
          out_data <= frame_cut && !short_frame ? end_status | {5'b0, lost, 24'b0} : pack;
        end else begin
          out_data <= pack;
        end
      end
      TAIL_FIRST:  out_data <= '0;
      TAIL_LAST:   out_data <= status | {5'b0, lost, 24'b0};
      TAIL_STATUS: ;
      default: ;
    endcase
  end

  // A refused RX_LAST marks the status word here, one register away from the bridge's
  // ready, which keeps the full flag's carry chain short of the word's register.
  assign out_word.kind = out_kind;
  assign out_word.lane = out_lane;
  assign out_word.data = out_kind == RX_STATUS
                       ? {out_data[31] | tail_cut, out_data[30:28], out_data[27] | tail_cut, out_data[26:0]}
                       : out_data;

endmodule
