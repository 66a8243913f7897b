`timescale 1ps/1ps
// The synthesized netlist under the top level's name, with the nets the testbench probes.
module aoip_top (
  input  wire        clk_25m,
  input  wire        reset_n,
  output wire        rgmii0_txc,
  output wire [3:0]  rgmii0_txd,
  output wire        rgmii0_tx_ctl,
  input  wire        rgmii0_rxc,
  input  wire [3:0]  rgmii0_rxd,
  input  wire        rgmii0_rx_ctl,
  output wire        phy0_mdc,
  inout  wire        phy0_mdio,
  output wire        phy0_reset_n,
  output wire        rgmii1_txc,
  output wire [3:0]  rgmii1_txd,
  output wire        rgmii1_tx_ctl,
  input  wire        rgmii1_rxc,
  input  wire [3:0]  rgmii1_rxd,
  input  wire        rgmii1_rx_ctl,
  output wire        phy1_mdc,
  inout  wire        phy1_mdio,
  output wire        phy1_reset_n,
  input  wire [31:0] tdm_sdin,
  output wire [3:0]  tdm_bclk,
  output wire [3:0]  tdm_fs,
  input  wire        audio_clk,
  input  wire        jc_lock,
  output wire        ref_48k,
  output wire        hr_ck,
  output wire        hr_ck_n,
  output wire        hr_cs_n,
  output wire        hr_reset_n,
  inout  wire        hr_rwds,
  inout  wire [7:0]  hr_dq,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq_n,
  output wire        pps
);

  aoip_top_netlist u_netlist (.*);

  // PROBES
  // valid_from keeps no name through synthesis. It is loaded from the sample writer's tag register
  // in the cycle audio_valid rises, and tag holds for at least a slot after that, so tag is read in
  // its place when audio_valid changes.
  netlist_probe_core u_core (
    .media_count (u_netlist.\u_core.u_timebase.media_count ),
    .audio_valid (u_netlist.\u_core.u_sample_writer.audio_valid ),
    .tag         (u_netlist.\u_core.u_sample_writer.tag )
  );

  netlist_probe_resets u_clock_reset (
    .rst_rx0_n (u_netlist.\u_clock_reset.rst_rx0_n ),
    .rst_rx1_n (u_netlist.\u_clock_reset.rst_rx1_n )
  );

endmodule

module netlist_probe_resets (
  input  wire rst_rx0_n,
  input  wire rst_rx1_n
);
endmodule

module netlist_probe_core (
  input  wire [63:0] media_count,
  input  wire        audio_valid,
  input  wire [31:0] tag
);

  netlist_probe_timebase u_timebase (.media_count);
  netlist_probe_writer u_sample_writer (.audio_valid, .tag);

endmodule

module netlist_probe_timebase (
  input  wire [63:0] media_count
);
endmodule

module netlist_probe_writer (
  input  wire        audio_valid,
  input  wire [31:0] tag
);

  wire [31:0] valid_from = tag;

endmodule
