// RGMII transmit pins: one byte per clk_tx cycle on both edges, TXC from the 90 degree clock.
module rgmii_tx (
  input  logic       clk_tx,
  input  logic       clk_tx90,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // DATA AND CONTROL
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ddr_out u_txd (.clk (clk_tx), .d0 (tx_data[i]), .d1 (tx_data[i + 4]), .q (rgmii_txd[i]));
  end

  ddr_out u_tx_ctl (.clk (clk_tx), .d0 (tx_en), .d1 (tx_en ^ tx_er), .q (rgmii_tx_ctl));

  // CLOCK
  // TXC goes through the same output cell type as the data, so both see the same delay and
  // the data changes a quarter period before each TXC edge.
  ddr_out u_txc (.clk (clk_tx90), .d0 (1'b1), .d1 (1'b0), .q (rgmii_txc));

endmodule
