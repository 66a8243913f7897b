`timescale 1ps/1ps
// EHXPLLL driven from its parameters and the measured CLKI period
module EHXPLLL (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  localparam real LockTime = 5120000.0;   // as the generic PLL bodies

  // Only feedback from CLKOP, static phases and outputs without trim are modelled.
  initial begin
    if (FEEDBK_PATH != "CLKOP")                            $fatal(1, "EHXPLLL model: feedback %s not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE != "DISABLED")                       $fatal(1, "EHXPLLL model: dynamic phase not modelled");
    if (CLKOP_TRIM_DELAY != 0 || CLKOS_TRIM_DELAY != 0)    $fatal(1, "EHXPLLL model: output trim not modelled");
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "EHXPLLL model: output multiplexers not modelled");
  end

  // REFERENCE
  // The outputs start on the third CLKI edge, aligned to it, from the period of the two before.
  real reference = 0.0;
  real start     = 0.0;
  bit  running   = 0;
  reg  locked    = 1'b0;

  initial begin
    real first;
    @(posedge CLKI);
    first = $realtime;
    @(posedge CLKI);
    reference = $realtime - first;
    @(posedge CLKI);
    start   = $realtime;
    running = 1;
    #(LockTime);
    locked = 1'b1;
  end

  // VCO period, and each output's period and delay after the start, in VCO periods from its
  // CPHASE against a zero-degree setting of DIV - 1 and its FPHASE in eighths.
  function automatic real vco();
    return reference * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic real offset(input int divider, input int coarse, input int fine);
    return vco() * (coarse - (divider - 1) + fine / 8.0);
  endfunction

  reg op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  initial begin
    real edge_time;
    wait (running);
    if (CLKOP_ENABLE == "ENABLED") begin
      edge_time = start + offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      forever begin
        #(edge_time - $realtime);
        op = ~op;
        edge_time = edge_time + vco() * CLKOP_DIV / 2.0;
      end
    end
  end

  initial begin
    real edge_time;
    wait (running);
    if (CLKOS_ENABLE == "ENABLED") begin
      edge_time = start + offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      forever begin
        #(edge_time - $realtime);
        os = ~os;
        edge_time = edge_time + vco() * CLKOS_DIV / 2.0;
      end
    end
  end

  initial begin
    real edge_time;
    wait (running);
    if (CLKOS2_ENABLE == "ENABLED") begin
      edge_time = start + offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      forever begin
        #(edge_time - $realtime);
        os2 = ~os2;
        edge_time = edge_time + vco() * CLKOS2_DIV / 2.0;
      end
    end
  end

  initial begin
    real edge_time;
    wait (running);
    if (CLKOS3_ENABLE == "ENABLED") begin
      edge_time = start + offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      forever begin
        #(edge_time - $realtime);
        os3 = ~os3;
        edge_time = edge_time + vco() * CLKOS3_DIV / 2.0;
      end
    end
  end

  assign CLKOP    = op & ENCLKOP;
  assign CLKOS    = os & ENCLKOS;
  assign CLKOS2   = os2 & ENCLKOS2;
  assign CLKOS3   = os3 & ENCLKOS3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op;

endmodule

// DCCA, the clock while enabled
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// DELAYG, passed through without delay as the generic io_delay body does
module DELAYG (
  input  A,
  output Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;

endmodule

// IDDRX1F with the timing of the generic ddr_in body: Q0 from the rising edge and Q1 from the
// falling edge that follows it, both presented at the next rising edge
module IDDRX1F (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  parameter GSR = "ENABLED";

  reg rise_sample;
  reg fall_sample;

  initial if (GSR != "ENABLED" && GSR != "DISABLED") $fatal(1, "IDDRX1F model: GSR %s", GSR);

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

endmodule

// ODDRX1F with the timing of the generic ddr_out body: D0 after the rising edge, D1 after the
// falling edge, both taken at the rising edge
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  parameter GSR = "ENABLED";

  reg q_data    = 1'b0;
  reg fall_data = 1'b0;

  initial if (GSR != "ENABLED" && GSR != "DISABLED") $fatal(1, "ODDRX1F model: GSR %s", GSR);

  // One register on both edges, as in the generic body, so Q holds no unknown from a loop
  always @(posedge SCLK or negedge SCLK)
    if (SCLK) begin
      q_data    <= RST ? 1'b0 : D0;
      fall_data <= RST ? 1'b0 : D1;
    end else begin
      q_data <= fall_data;
    end

  assign Q = q_data;

endmodule
