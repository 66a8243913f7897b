// Top level: the pins, clocks and resets, and the endpoint core.
module aoip_top (
  // CLOCK AND RESET
  input  logic        clk_25m,
  input  logic        reset_n,

  // RGMII PORT 0
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  input  logic        rgmii0_rxc,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,

  // RGMII PORT 1
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  input  logic        rgmii1_rxc,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,

  // TDM
  input  logic [31:0] tdm_sdin,
  output logic [3:0]  tdm_bclk,
  output logic [3:0]  tdm_fs,
  input  logic        audio_clk,
  input  logic        jc_lock,
  output logic        ref_48k,

  // HYPERRAM
  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_reset_n,
  inout  wire         hr_rwds,
  inout  wire  [7:0]  hr_dq,

  // HOST
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic        pps
);

  // CLOCKS AND RESETS
  logic       clk_core;
  logic       clk_tx;
  logic       clk_tx90;
  logic       clk_hram;
  logic       clk_hram90;
  logic       clk_audio;
  logic       clk_rx0;
  logic       clk_rx1;
  logic       rst_host_n;
  logic       rst_core_n;
  logic       rst_audio_n;
  logic       rst_tx0_n;
  logic       rst_tx1_n;
  logic       rst_rx0_n;
  logic       rst_rx1_n;
  logic       rst_hram_n;
  logic [6:0] host_reset;
  logic [4:0] clock_status;

  clock_reset u_clock_reset (
    .clk_25m      (clk_25m),
    .reset_n      (reset_n),
    .audio_clk    (audio_clk),
    .rgmii0_rxc   (rgmii0_rxc),
    .rgmii1_rxc   (rgmii1_rxc),
    .clk_core     (clk_core),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .clk_hram     (clk_hram),
    .clk_hram90   (clk_hram90),
    .clk_audio    (clk_audio),
    .clk_rx0      (clk_rx0),
    .clk_rx1      (clk_rx1),
    .rst_host_n   (rst_host_n),
    .rst_core_n   (rst_core_n),
    .rst_audio_n  (rst_audio_n),
    .rst_tx0_n    (rst_tx0_n),
    .rst_tx1_n    (rst_tx1_n),
    .rst_rx0_n    (rst_rx0_n),
    .rst_rx1_n    (rst_rx1_n),
    .rst_hram_n   (rst_hram_n),
    .host_reset   (host_reset),
    .clock_status (clock_status)
  );

  // TRI-STATE PINS
  logic       phy0_mdio_o;
  logic       phy0_mdio_oe;
  logic       phy1_mdio_o;
  logic       phy1_mdio_oe;
  logic       hr_rwds_o;
  logic       hr_rwds_oe;
  logic [7:0] hr_dq_o;
  logic       hr_dq_oe;

  assign phy0_mdio = phy0_mdio_oe ? phy0_mdio_o : 1'bz;
  assign phy1_mdio = phy1_mdio_oe ? phy1_mdio_o : 1'bz;
  assign hr_rwds   = hr_rwds_oe   ? hr_rwds_o   : 1'bz;
  assign hr_dq     = hr_dq_oe     ? hr_dq_o     : 8'bz;

  // CORE
  aoip_core u_core (
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .clk_tx90      (clk_tx90),
    .clk_hram      (clk_hram),
    .clk_hram90    (clk_hram90),
    .clk_audio     (clk_audio),
    .clk_rx0       (clk_rx0),
    .clk_rx1       (clk_rx1),
    .rst_host_n    (rst_host_n),
    .rst_core_n    (rst_core_n),
    .rst_audio_n   (rst_audio_n),
    .rst_tx0_n     (rst_tx0_n),
    .rst_tx1_n     (rst_tx1_n),
    .rst_rx0_n     (rst_rx0_n),
    .rst_rx1_n     (rst_rx1_n),
    .rst_hram_n    (rst_hram_n),
    .host_reset    (host_reset),
    .clock_status  (clock_status),
    .rgmii0_txc    (rgmii0_txc),
    .rgmii0_txd    (rgmii0_txd),
    .rgmii0_tx_ctl (rgmii0_tx_ctl),
    .rgmii0_rxd    (rgmii0_rxd),
    .rgmii0_rx_ctl (rgmii0_rx_ctl),
    .phy0_mdc      (phy0_mdc),
    .phy0_mdio_o   (phy0_mdio_o),
    .phy0_mdio_oe  (phy0_mdio_oe),
    .phy0_mdio_i   (phy0_mdio),
    .phy0_reset_n  (phy0_reset_n),
    .rgmii1_txc    (rgmii1_txc),
    .rgmii1_txd    (rgmii1_txd),
    .rgmii1_tx_ctl (rgmii1_tx_ctl),
    .rgmii1_rxd    (rgmii1_rxd),
    .rgmii1_rx_ctl (rgmii1_rx_ctl),
    .phy1_mdc      (phy1_mdc),
    .phy1_mdio_o   (phy1_mdio_o),
    .phy1_mdio_oe  (phy1_mdio_oe),
    .phy1_mdio_i   (phy1_mdio),
    .phy1_reset_n  (phy1_reset_n),
    .tdm_sdin      (tdm_sdin),
    .tdm_bclk      (tdm_bclk),
    .tdm_fs        (tdm_fs),
    .jc_lock       (jc_lock),
    .ref_48k       (ref_48k),
    .hr_ck         (hr_ck),
    .hr_ck_n       (hr_ck_n),
    .hr_cs_n       (hr_cs_n),
    .hr_reset_n    (hr_reset_n),
    .hr_rwds_o     (hr_rwds_o),
    .hr_rwds_oe    (hr_rwds_oe),
    .hr_rwds_i     (hr_rwds),
    .hr_dq_o       (hr_dq_o),
    .hr_dq_oe      (hr_dq_oe),
    .hr_dq_i       (hr_dq),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq_n         (irq_n),
    .pps           (pps)
  );

endmodule
