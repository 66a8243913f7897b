// Transmit bridge and MAC of one port joined as in the core, with registers on the core-side ports, for out-of-context timing.
module tx_timing_harness
  import aoip_pkg::*;
(
  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  tx_word_t    in_word,
  output logic        tx_up,
  output logic [15:0] dropped_frames,

  // TX DOMAIN
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst_tx_n,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        sfd
);

  // CORE REGISTERS
  logic        valid_q;
  tx_word_t    word_q;
  logic        ready;
  logic        up;
  logic [15:0] dropped;

  always_ff @(posedge clk_core) begin
    valid_q        <= in_valid;
    word_q         <= in_word;
    in_ready       <= ready;
    tx_up          <= up;
    dropped_frames <= dropped;
  end

  // BRIDGE
  logic     mac_valid;
  logic     mac_ready;
  logic     mac_start;
  tx_word_t mac_word;

  tx_bridge u_bridge (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .in_valid       (valid_q),
    .in_ready       (ready),
    .in_word        (word_q),
    .tx_up          (up),
    .dropped_frames (dropped),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .out_valid      (mac_valid),
    .out_ready      (mac_ready),
    .out_word       (mac_word),
    .out_start      (mac_start)
  );

  // MAC
  // The SFD flag feeds the stamp crossing in the core, so it ends at a clk_tx register here.
  logic mac_sfd;

  mac_tx u_mac (
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .rst_n        (rst_tx_n),
    .in_valid     (mac_valid),
    .in_ready     (mac_ready),
    .in_word      (mac_word),
    .in_start     (mac_start),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .sfd          (mac_sfd)
  );

  always_ff @(posedge clk_tx) sfd <= mac_sfd;

endmodule
