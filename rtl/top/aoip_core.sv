// Endpoint core: every unit between the clocks and the pins.
module aoip_core
  import aoip_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        clk_hram,
  input  logic        clk_hram90,
  input  logic        clk_audio,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic        rst_host_n,
  input  logic        rst_core_n,
  input  logic        rst_audio_n,
  input  logic        rst_tx0_n,
  input  logic        rst_tx1_n,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,
  input  logic        rst_hram_n,
  output logic [6:0]  host_reset,
  input  logic [4:0]  clock_status,

  // RGMII PORT 0
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        phy0_mdc,
  output logic        phy0_mdio_o,
  output logic        phy0_mdio_oe,
  input  logic        phy0_mdio_i,
  output logic        phy0_reset_n,

  // RGMII PORT 1
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        phy1_mdc,
  output logic        phy1_mdio_o,
  output logic        phy1_mdio_oe,
  input  logic        phy1_mdio_i,
  output logic        phy1_reset_n,

  // TDM
  input  logic [31:0] tdm_sdin,
  output logic [3:0]  tdm_bclk,
  output logic [3:0]  tdm_fs,
  input  logic        jc_lock,
  output logic        ref_48k,

  // HYPERRAM
  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_reset_n,
  output logic        hr_rwds_o,
  output logic        hr_rwds_oe,
  input  logic        hr_rwds_i,
  output logic [7:0]  hr_dq_o,
  output logic        hr_dq_oe,
  input  logic [7:0]  hr_dq_i,

  // HOST
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic        pps
);

  // Placeholder until the units are connected
  assign host_reset    = '0;
  assign rgmii0_txc    = 1'b0;
  assign rgmii0_txd    = '0;
  assign rgmii0_tx_ctl = 1'b0;
  assign rgmii1_txc    = 1'b0;
  assign rgmii1_txd    = '0;
  assign rgmii1_tx_ctl = 1'b0;
  assign phy0_mdc      = 1'b0;
  assign phy0_mdio_o   = 1'b0;
  assign phy0_mdio_oe  = 1'b0;
  assign phy0_reset_n  = 1'b1;
  assign phy1_mdc      = 1'b0;
  assign phy1_mdio_o   = 1'b0;
  assign phy1_mdio_oe  = 1'b0;
  assign phy1_reset_n  = 1'b1;
  assign tdm_bclk      = '0;
  assign tdm_fs        = '0;
  assign ref_48k       = 1'b0;
  assign hr_ck         = 1'b0;
  assign hr_ck_n       = 1'b1;
  assign hr_cs_n       = 1'b1;
  assign hr_reset_n    = 1'b0;
  assign hr_rwds_o     = 1'b0;
  assign hr_rwds_oe    = 1'b0;
  assign hr_dq_o       = '0;
  assign hr_dq_oe      = 1'b0;
  assign spi_miso      = 1'b0;
  assign irq_n         = 1'b1;
  assign pps           = 1'b0;

endmodule
