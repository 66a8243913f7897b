// Sample writer: tags each slot with the media count and writes it into the sample banks.
module sample_writer
  import aoip_pkg::*;
#(
  parameter int STORE_WRITE_DELAY = 2           // register stages in the store ahead of its blocks
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // TIMEBASE
  input  logic                                  tick,
  input  logic                                  tick_jump,
  input  logic [31:0]                           media_count,

  // CLOCK MONITOR
  input  logic                                  audio_present,

  // SLOT CROSSING
  input  logic                                  slot_valid,
  input  slot_record_t                          slot_record,
  input  logic                                  slot_aligned,
  input  logic                                  slot_slip,
  input  logic                                  slot_link_up,
  output logic                                  realign_toggle,

  // BANK WRITE
  output logic                                  bank_wr_valid,
  output logic [10:0]                           bank_wr_addr,
  output logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] bank_wr_data,

  // STATUS
  output logic                                  audio_valid,
  output logic [31:0]                           valid_from,
  output logic [31:0]                           written_mc,
  output logic                                  aligned,
  output logic                                  slip_event,
  output logic                                  audio_lost_event,
  output logic                                  audio_resumed_event
);

  // A slot arrives every 130 core cycles. Silence for 1.5 slot periods is a
  // missing slot.
  localparam int SLOT_TIMEOUT = 192;

  logic        take;
  logic        jump;
  logic        timeout;
  logic        in_sequence;
  logic        usable;
  logic        write_slot;
  logic        frame_ok;
  logic        complete;
  logic        lose;

  logic        have_last;
  logic [2:0]  last_slot;
  logic [7:0]  last_frame;
  logic [2:0]  next_slot;
  logic [7:0]  next_frame;
  logic        frame_good;                      // every slot of this frame so far written in order
  logic        awaiting;                        // re-align sent, old alignment still arriving
  logic        request_pending;
  logic [7:0]  silence;
  logic [STORE_WRITE_DELAY:0] done;             // slot 7 of a whole frame on its way to the banks
  logic        finished;
  logic        second_half;
  logic [31:0] tag;

  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] even_lanes;    // lanes 2b
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] odd_lanes;     // lanes 2b + 1

  // ACCEPTANCE
  assign take       = slot_valid & slot_link_up & audio_present;
  assign jump       = tick & tick_jump;
  assign timeout    = audio_valid && !take && (silence == 8'(SLOT_TIMEOUT));

  assign next_slot   = last_slot + 3'd1;
  assign next_frame  = (last_slot == 3'd7) ? last_frame + 8'd1 : last_frame;
  assign in_sequence = have_last && (slot_record.slot == next_slot) && (slot_record.frame == next_frame);

  assign usable     = slot_aligned & ~slot_slip & ~awaiting;
  assign write_slot = take & usable & ~jump;
  assign frame_ok   = (slot_record.slot == 3'd0) || (frame_good && in_sequence);
  assign complete   = write_slot && frame_ok && (slot_record.slot == 3'd7);

  assign lose = ~slot_link_up | ~audio_present | jump | timeout |
                (take & (slot_slip | ~slot_aligned | ~in_sequence));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last  <= 1'b0;
      last_slot  <= '0;
      last_frame <= '0;
      frame_good <= 1'b0;
      silence    <= '0;
      aligned    <= 1'b0;
    end else begin
      if (!slot_link_up || !audio_present) begin
        have_last <= 1'b0;
        aligned   <= 1'b0;
      end else if (take) begin
        have_last  <= 1'b1;
        last_slot  <= slot_record.slot;
        last_frame <= slot_record.frame;
        aligned    <= slot_aligned;
      end

      if (write_slot) frame_good <= frame_ok;
      else if (lose)  frame_good <= 1'b0;

      if (take || !audio_valid) silence <= '0;
      else if (!timeout)        silence <= silence + 8'd1;
    end
  end

  // RE-ALIGN REQUEST
  // Sent once the crossing is up after a core reset, and on every jump tick.
  // Slots of the old alignment are refused until the first slot of an
  // unaligned frame shows that the front end has taken the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_toggle  <= 1'b0;
      request_pending <= 1'b1;
      awaiting        <= 1'b1;
    end else begin
      if (jump) begin
        request_pending <= 1'b1;
        awaiting        <= 1'b1;
      end else begin
        if (request_pending && slot_link_up) begin
          realign_toggle  <= ~realign_toggle;
          request_pending <= 1'b0;
        end
        if (take && !slot_aligned && !request_pending) awaiting <= 1'b0;
      end
    end
  end

  // BANK WRITES
  // The crossing register is the pipeline stage in front of the banks, so
  // the even lanes go out in the cycle the slot arrives. The record stays in
  // that register until the next slot, at least 48 audio cycles later, and
  // the odd lanes follow a cycle after.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign even_lanes[bank] = slot_record.samples[2 * bank];
    assign odd_lanes[bank]  = slot_record.samples[2 * bank + 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) second_half <= 1'b0;
    else        second_half <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (write_slot) tag <= media_count;
  end

  assign bank_wr_valid = write_slot | second_half;
  assign bank_wr_addr  = second_half ? {tag[6:0], 1'b1, slot_record.slot} : {media_count[6:0], 1'b0, slot_record.slot};
  assign bank_wr_data  = second_half ? odd_lanes : even_lanes;

  // VALIDITY
  // A whole frame counts once its second write has reached the banks.
  assign finished = done[STORE_WRITE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done                <= '0;
      audio_valid         <= 1'b0;
      valid_from          <= '0;
      written_mc          <= '0;
      slip_event          <= 1'b0;
      audio_lost_event    <= 1'b0;
      audio_resumed_event <= 1'b0;
    end else begin
      done <= lose ? '0 : (STORE_WRITE_DELAY + 1)'({done, complete});

      if (finished && !lose) written_mc <= tag;

      if (lose) begin
        audio_valid <= 1'b0;
      end else if (finished && !audio_valid) begin
        audio_valid <= 1'b1;
        valid_from  <= tag;
      end

      slip_event          <= take & slot_slip;
      audio_lost_event    <= audio_valid & lose;
      audio_resumed_event <= finished & ~lose & ~audio_valid;
    end
  end

endmodule
