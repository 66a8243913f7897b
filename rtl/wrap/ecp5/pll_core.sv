// Core PLL on EHXPLLL: 25 MHz in, VCO 500 MHz.
module pll_core (
  input  logic clk_ref,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_core,
  output logic clk_hram_ref,
  output logic locked
);

  // VCO = 25 MHz / CLKI_DIV * CLKFB_DIV * CLKOP_DIV = 25 * 5 * 4 = 500 MHz.
  // A zero-degree output has CPHASE = DIV - 1. CLKOS is one VCO period (2 ns) later, 90 degrees at 125 MHz.
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (9),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (4),
    .CLKOS3_FPHASE   (0),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) u_pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90),
    .CLKOS2       (clk_core),
    .CLKOS3       (clk_hram_ref),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
