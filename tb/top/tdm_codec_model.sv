`timescale 1ps/1ps
module tdm_codec_model
  import aoip_dpi_pkg::*;
  import transit_pkg::*;
#(
  parameter longint OUTPUT_DELAY = 15000,  // assumed codec SDATA delay after BCLK fall
  parameter longint REF_DELAY    = 40000
) (
  input  logic [3:0]  bclk,
  input  logic [3:0]  fs,
  input  logic        ref_48k,
  input  logic [63:0] media_count,
  output logic [31:0] sdin
);

  localparam real    AudioPeriod     = 1.0e12 / 24.576e6;
  localparam longint ReferencePeriod = 20833333;

  int     errors       = 0;
  longint frames       = 0;
  real    lag_min      = 1.0e9;   // frame start after its tick, audio cycles
  real    lag_max      = -1.0e9;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ps tdm: %s", $time, message);
  endtask

  // REFERENCE EDGES
  longint edge_time  = -1;
  longint edge_count = 0;

  always @(posedge ref_48k) begin
    edge_time  = $time;
    edge_count = longint'(media_count);
  end

  // The frame belongs to the reference edge nearest its start, which may
  // still be ahead when the frame leads its tick.
  function automatic longint frame_count(input longint start);
    if (edge_time < 0)
      return 0;
    if (start - edge_time > ReferencePeriod / 2)
      return edge_count + 1;
    return edge_count;
  endfunction

  // LANE GROUPS
  initial sdin = '0;

  for (genvar g = 0; g < 4; g++) begin : group
    logic        frame_next = 1'b0;
    int          bit_index  = 256;
    logic [23:0] samples [8][8];   // [lane][slot]

    always @(posedge bclk[g])
      frame_next = fs[g];

    always @(negedge bclk[g]) begin
      logic [7:0] value;
      int         slot;
      int         position;

      if (frame_next) begin
        automatic longint count = frame_count($time);
        for (int lane = 0; lane < 8; lane++)
          for (int s = 0; s < 8; s++)
            samples[lane][s] = 24'(aoip_sample(64 * g + 8 * lane + s, count));
        bit_index = 0;
        if (g == 0 && edge_time >= 0) begin
          automatic real lag = real'($time - edge_time + REF_DELAY);
          if (lag > ReferencePeriod / 2)
            lag -= ReferencePeriod;
          lag /= AudioPeriod;
          frames++;
          if (lag < lag_min) lag_min = lag;
          if (lag > lag_max) lag_max = lag;
        end
      end

      slot     = bit_index / 32;
      position = bit_index % 32;
      for (int lane = 0; lane < 8; lane++)
        value[lane] = (bit_index < 256 && position < 24) ? samples[lane][slot][23 - position] : 1'b0;
      sdin[8 * g +: 8] <= #(OUTPUT_DELAY) value;
      if (bit_index < 256)
        bit_index++;
    end
  end

  // GROUP PHASE
  // All four groups must run in phase, so every BCLK and FS pin is compared
  // in the middle of each BCLK high phase. A pulse shorter than that is the
  // reset of randomly initialized flops and is skipped. A bad input takes
  // BCLK of group 3 as low once, 5 ms into the run.
  bit phase_fault = 0;

  initial phase_fault = bad_pending("TDM_PHASE");

  always @(posedge bclk[0]) begin
    logic [3:0] bclk_seen;
    #10000;
    bclk_seen = bclk;
    if (phase_fault && $time > 64'd5_000_000_000) begin
      phase_fault = 0;
      if (bad("TDM_PHASE")) bclk_seen[3] = 1'b0;
    end
    if (bclk[0] && (bclk_seen !== 4'hF || fs !== {4{fs[0]}}))
      fail($sformatf("groups out of phase, BCLK %b FS %b", bclk_seen, fs));
  end

endmodule
