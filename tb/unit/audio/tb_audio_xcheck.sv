`timescale 1ps / 1ps
// Four-state check that no control output of the audio input is unknown after reset.
module tb_audio_xcheck;
  import aoip_pkg::*;

  logic clk_core  = 1'b0;
  logic clk_audio = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_audio_n = 1'b0;
  logic ref_48k = 1'b0;
  logic audio_present = 1'b1;
  logic [NUM_LANES-1:0] tdm_sdin = '0;

  logic [3:0]   tdm_bclk;
  logic [3:0]   tdm_fs;
  logic         realign_toggle;
  logic         slot_valid;
  slot_record_t slot_record;
  logic         slot_aligned;
  logic         slot_slip;
  logic         slot_link_up;
  logic         tick = 1'b0;
  logic [31:0]  media_count = '0;

  logic                                  bank_wr_valid;
  logic [10:0]                           bank_wr_addr;
  logic [NUM_BANKS-1:0][SAMPLE_BITS-1:0] bank_wr_data;
  logic                                  audio_valid;
  logic [31:0]                           valid_from;
  logic [31:0]                           written_mc;
  logic                                  aligned;
  logic                                  slip_event;
  logic                                  audio_lost_event;
  logic                                  audio_resumed_event;

  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  integer core_cycle = 0;

  always #10000 clk_core = ~clk_core;
  always #20345 clk_audio = ~clk_audio;

  tdm_frontend u_frontend (
    .clk_audio      (clk_audio),
    .rst_audio_n    (rst_audio_n),
    .tdm_sdin       (tdm_sdin),
    .tdm_bclk       (tdm_bclk),
    .tdm_fs         (tdm_fs),
    .ref_48k        (ref_48k),
    .realign_toggle (realign_toggle),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .slot_valid     (slot_valid),
    .slot_record    (slot_record),
    .slot_aligned   (slot_aligned),
    .slot_slip      (slot_slip),
    .slot_link_up   (slot_link_up)
  );

  sample_writer u_writer (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .tick                (tick),
    .tick_jump           (1'b0),
    .media_count         (media_count),
    .audio_present       (audio_present),
    .slot_valid          (slot_valid),
    .slot_record         (slot_record),
    .slot_aligned        (slot_aligned),
    .slot_slip           (slot_slip),
    .slot_link_up        (slot_link_up),
    .realign_toggle      (realign_toggle),
    .bank_wr_valid       (bank_wr_valid),
    .bank_wr_addr        (bank_wr_addr),
    .bank_wr_data        (bank_wr_data),
    .audio_valid         (audio_valid),
    .valid_from          (valid_from),
    .written_mc          (written_mc),
    .aligned             (aligned),
    .slip_event          (slip_event),
    .audio_lost_event    (audio_lost_event),
    .audio_resumed_event (audio_resumed_event)
  );

  // STIMULUS
  // Ticks every 1042 core cycles, the reference high for the first half.
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    tick       <= (core_cycle % 1042) == 1041;
    if ((core_cycle % 1042) == 1041) media_count <= media_count + 1;
    ref_48k    <= (core_cycle % 1042) < 521;
  end

  always @(negedge tdm_bclk[0]) tdm_sdin <= {$random, $random} & {NUM_LANES{1'b1}};

  // CHECK
  // A reduction XOR is used because $isunknown misreads some concatenations in this simulator.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && rst_audio_n) begin
      checked_cycles = checked_cycles + 1;
      if (unknown({tdm_bclk, tdm_fs, realign_toggle, slot_valid, slot_link_up, bank_wr_valid,
                   audio_valid, aligned, slip_event, audio_lost_event, audio_resumed_event}) ||
          (slot_valid && unknown({slot_record.slot, slot_record.frame, slot_aligned, slot_slip})) ||
          (bank_wr_valid && unknown(bank_wr_addr)) ||
          (audio_valid && unknown({valid_from, written_mc}))) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) $display("FAIL %0t ps: unknown control output", $time);
      end
    end
  end

  initial begin
    #1000000;
    rst_core_n  = 1'b1;
    rst_audio_n = 1'b1;
    #200000000;
    if ($test$plusargs("inject_unknown")) audio_present = 1'bx;
    #100000000;
    $display("%0d core cycles checked, audio_valid %b, written_mc %h", checked_cycles, audio_valid, written_mc);
    if (unknown_cycles == 0 && checked_cycles > 0 && audio_valid === 1'b1) begin
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("0 passed, 1 failed");
    $fatal(1, "tb_audio_xcheck failed");
  end

endmodule
