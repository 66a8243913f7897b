// HyperRAM PLL on EHXPLLL: 100 MHz in, VCO 600 MHz.
module pll_hram (
  input  logic clk_ref,
  output logic clk_hram,
  output logic clk_hram90,
  output logic locked
);

  // VCO = 100 MHz * CLKFB_DIV * CLKOP_DIV = 100 * 1 * 6 = 600 MHz.
  // 90 degrees at 100 MHz is 2.5 ns, 1.5 VCO periods: one coarse step and four eighths.
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED"),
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
    .CLKFB        (clk_hram),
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
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_hram),
    .CLKOS        (clk_hram90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
