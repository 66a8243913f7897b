// TDM front end: 32 TDM8 lanes aligned to the 48 kHz reference, slots handed to the core.
module tdm_frontend
  import aoip_pkg::*;
(
  // AUDIO DOMAIN
  input  logic                 clk_audio,
  input  logic                 rst_audio_n,
  input  logic [NUM_LANES-1:0] tdm_sdin,
  output logic [3:0]           tdm_bclk,
  output logic [3:0]           tdm_fs,

  // FROM THE CORE, ASYNCHRONOUS HERE
  input  logic                 ref_48k,
  input  logic                 realign_toggle,

  // CORE DOMAIN
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  output logic                 slot_valid,      // one cycle per slot
  output slot_record_t         slot_record,
  output logic                 slot_aligned,    // slot of a valid frame
  output logic                 slot_slip,       // slip since the previous slot
  output logic                 slot_link_up     // crossing out of reset on both sides
);

  // Distance of the frame start from the tick, counted in audio cycles. The
  // timebase raises ref_48k one core cycle (0.49 audio cycles) after the tick
  // and the synchronizer adds one to two audio cycles, so the detect cycle
  // starts 1.49 to 2.49 audio cycles after the tick. Taking the tick as two
  // cycles before it keeps a frame 8.0 cycles late or early inside the window.
  localparam int EDGE_LATENCY = 2;
  localparam int SLIP_LIMIT   = 8;
  localparam logic signed [8:0] EARLIEST = 9'(EDGE_LATENCY - SLIP_LIMIT);   // frame position at the edge
  localparam logic signed [8:0] LATEST   = 9'(EDGE_LATENCY + SLIP_LIMIT);
  localparam int RECORD_BITS = $bits(slot_record_t) + 2;

  logic       capture;
  logic [8:0] position;
  logic [2:0] slot;
  logic [4:0] bit_index;
  logic       start;

  logic       ref_seen;
  logic       ref_last;
  logic       ref_edge;
  logic       realign_seen;
  logic       realign_level;
  logic       realign;

  logic              locked;                    // frame started on a reference edge
  logic              frame_valid;               // its FS came after the alignment
  logic              slip;
  logic              slip_held;                 // waits for a re-align request
  logic [2:0]        slip_wait;
  logic              slip_confirmed;
  logic              slip_pending;
  logic [7:0]        frame_count;
  logic signed [8:0] offset;
  logic              in_window;

  logic [NUM_LANES-1:0][SAMPLE_BITS-1:0] samples;

  logic                   push;
  logic                   push_ready;
  slot_record_t           push_record;
  logic [RECORD_BITS-1:0] push_data;
  logic [RECORD_BITS-1:0] core_data;

  // DIVIDER
  audio_clock_divider #(.OUTPUTS(4)) u_divider (
    .clk       (clk_audio),
    .rst_n     (rst_audio_n),
    .start     (start),
    .bclk      (tdm_bclk),
    .fs        (tdm_fs),
    .capture   (capture),
    .position  (position),
    .slot      (slot),
    .bit_index (bit_index)
  );

  // LANES
  // SDATA is taken at the end of the cycle in which BCLK fell, which leaves
  // one whole audio cycle for the round trip through the codec.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    tdm_lane u_lane (
      .clk     (clk_audio),
      .capture (capture),
      .shift   (~capture),
      .sdin    (tdm_sdin[lane]),
      .sample  (samples[lane])
    );
  end

  // REFERENCE EDGE AND RE-ALIGN REQUEST
  // The reference synchronizer resets high so that a reference already high
  // at the release is not taken as an edge.
  // The request toggle returns to 0 with a core reset, so its receiver is
  // held in reset with the core too and never takes that fall as a request.
  logic realign_rst_n;

  sync_bit #(.RESET_VALUE(1'b1)) u_ref_sync     (.clk(clk_audio), .rst_n(rst_audio_n), .d(ref_48k),        .q(ref_seen));
  sync_bit #(.RESET_VALUE(1'b0)) u_realign_rst  (.clk(clk_audio), .rst_n(rst_audio_n & rst_core_n), .d(1'b1), .q(realign_rst_n));
  sync_bit #(.RESET_VALUE(1'b0)) u_realign_sync (.clk(clk_audio), .rst_n(realign_rst_n), .d(realign_toggle), .q(realign_seen));

  always_ff @(posedge clk_audio or negedge rst_audio_n) begin
    if (!rst_audio_n) ref_last <= 1'b1;
    else              ref_last <= ref_seen;
  end

  always_ff @(posedge clk_audio or negedge realign_rst_n) begin
    if (!realign_rst_n) realign_level <= 1'b0;
    else                realign_level <= realign_seen;
  end

  // A core reset sets the reference high at once, which is no tick, so edges
  // are ignored while the core is in reset as seen from here.
  assign ref_edge = ref_seen & ~ref_last & realign_rst_n;
  assign realign  = realign_seen ^ realign_level;

  // ALIGNMENT AND SLIP
  // An aligned frame is at position 511 in the detect cycle. The window is
  // taken on the position read as a signed number.
  assign offset    = $signed(position);
  assign in_window = (offset >= EARLIEST) && (offset <= LATEST);
  assign slip      = ref_edge & locked & ~realign & ~in_window;
  assign start     = ref_edge & (~locked | realign | ~in_window);

  always_ff @(posedge clk_audio or negedge rst_audio_n) begin
    if (!rst_audio_n) begin
      locked      <= 1'b0;
      frame_valid <= 1'b0;
      frame_count <= '0;
    end else begin
      if (start)        locked <= 1'b1;
      else if (realign) locked <= 1'b0;

      if (start || realign) frame_valid <= 1'b0;
      else if (&position)   frame_valid <= locked;

      if (start || &position) frame_count <= frame_count + 8'd1;
    end
  end

  // SLOT HAND-OVER
  assign push = ~capture && (bit_index == 5'(SAMPLE_BITS - 1));

  // A time set moves the reference edge a core cycle or two before its
  // re-align request is sent, and the two cross on separate synchronizers.
  // A slip is therefore held for eight audio cycles and dropped if the
  // request arrives meanwhile, so a time set is never counted as a slip.
  always_ff @(posedge clk_audio or negedge rst_audio_n) begin
    if (!rst_audio_n) begin
      slip_held <= 1'b0;
      slip_wait <= '0;
    end else if (realign) begin
      slip_held <= 1'b0;
    end else if (slip) begin
      slip_held <= 1'b1;
      slip_wait <= '0;
    end else if (slip_held) begin
      slip_wait <= slip_wait + 3'd1;
      if (&slip_wait) slip_held <= 1'b0;
    end
  end

  assign slip_confirmed = slip_held & (&slip_wait) & ~realign;

  always_ff @(posedge clk_audio or negedge rst_audio_n) begin
    if (!rst_audio_n)            slip_pending <= 1'b0;
    else if (push && push_ready) slip_pending <= 1'b0;
    else if (slip_confirmed)     slip_pending <= 1'b1;
  end

  assign push_record.slot    = slot;
  assign push_record.frame   = frame_count;
  assign push_record.samples = samples;
  assign push_data = {frame_valid & ~realign, slip_pending | slip_confirmed, push_record};

  cdc_handshake #(.WIDTH(RECORD_BITS)) u_crossing (
    .clk_src   (clk_audio),
    .rst_src_n (rst_audio_n),
    .src_valid (push),
    .src_data  (push_data),
    .src_ready (push_ready),
    .clk_dst   (clk_core),
    .rst_dst_n (rst_core_n),
    .dst_valid (slot_valid),
    .dst_data  (core_data),
    .dst_ready (slot_link_up)
  );

  assign {slot_aligned, slot_slip, slot_record} = core_data;

  // CHECKS
  // No slot crosses while its own domain is in reset, nor from the fourth own edge after the
  // far reset asserted. No re-align request crosses while either domain is in reset.
  // The resets are sampled on the clock here, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       settled_clk_audio;
  logic       settled_clk_core;
  logic [1:0] core_reset_edges;
  logic [1:0] audio_reset_edges;

  settle_counter u_settle_audio (.clk (clk_audio), .settled (settled_clk_audio));
  settle_counter u_settle_core  (.clk (clk_core),  .settled (settled_clk_core));

  initial core_reset_edges  = '0;
  initial audio_reset_edges = '0;

  always_ff @(posedge clk_audio) begin
    if (settled_clk_audio && push && push_ready) begin
      assert (rst_audio_n) else $error("tdm_frontend: slot taken while the audio domain is in reset");
      assert (rst_core_n || core_reset_edges != 2'd3) else $error("tdm_frontend: slot taken four edges into a core reset");
    end
    if (settled_clk_audio && realign) assert (rst_audio_n && rst_core_n) else $error("tdm_frontend: re-align request taken while a domain is in reset");
    core_reset_edges <= rst_core_n ? 2'd0 : core_reset_edges + 2'(core_reset_edges != 2'd3);
  end

  always_ff @(posedge clk_core) begin
    if (settled_clk_core && slot_valid) begin
      assert (rst_core_n) else $error("tdm_frontend: slot delivered while the core domain is in reset");
      assert (rst_audio_n || audio_reset_edges != 2'd3) else $error("tdm_frontend: slot delivered four edges into an audio reset");
    end
    audio_reset_edges <= rst_audio_n ? 2'd0 : audio_reset_edges + 2'(audio_reset_edges != 2'd3);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
