// Behavioural DP16KD and PDPW16KD for the shapes the RAM wrappers use, written from their documented behaviour.
//
// Yosys installs both primitives as black boxes without behaviour (DP16KD in cells_sim.v,
// PDPW16KD in cells_bb.v), so this model is only as good as our reading of:
// - the Yosys ECP5 block RAM library (lattice/brams_16kd.txt, brams_map_16kd.v): data on
//   DI[8:0] and word address on AD[13:3] in the 9-bit shape; NORMAL keeps the read register
//   on a write, WRITETHROUGH loads the written word, READBEFOREWRITE the old one; the read
//   register and the contents start at zero;
// - the nextpnr ECP5 packer, which turns every PDPW16KD into a DP16KD in 36-bit mode;
// - the ECP5 memory usage guide's description of the sysMEM block, where a read of a word
//   that the other port writes at the same edge is not defined. The model returns X there.
// Other shapes, the output register, chip selects other than 0b000, asynchronous reset and
// a separate clock per port are refused, because the wrappers do not use them.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter GSR                 = "ENABLED";

  localparam bit TRUE_DUAL   = DATA_WIDTH_A == 9  && DATA_WIDTH_B == 9;
  localparam bit PSEUDO_DUAL = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] dwide = {dib, dia};
  wire        sela = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        selb = CEB && {CSB2, CSB1, CSB0} == 3'b000;

  reg  [17:0] doa = '0;
  reg  [17:0] dob = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // REFUSED CONFIGURATIONS
  initial begin
    if (!TRUE_DUAL && !PSEUDO_DUAL)
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD model: output register not modelled");
    if (RESETMODE != "SYNC")                           $fatal(1, "DP16KD model: asynchronous reset not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD model: chip select decode not modelled");
    if (TRUE_DUAL && (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE"))
      $fatal(1, "DP16KD model: WRITEMODE_A %s unknown", WRITEMODE_A);
    if (TRUE_DUAL && (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD model: WRITEMODE_B %s unknown", WRITEMODE_B);
  end

  always @(posedge CLKA or posedge CLKB) begin
    if (CLKA !== CLKB) $fatal(1, "DP16KD model: the ports must share one clock");
  end

  // 2048 X 9, BOTH PORTS READ AND WRITE
  reg [8:0] narrow [0:2047];

  // 512 X 36, PORT A WRITES, PORT B READS
  // Byte enable k on ADA[k] covers bits 9k+8:9k of {DIB, DIA}. The wrappers tie all four.
  reg [35:0] wide [0:511];

  initial begin
    for (int i = 0; i < 2048; i++) narrow[i] = '0;
    for (int i = 0; i < 512; i++)  wide[i]   = '0;
  end

  // Output of a port in a write cycle: 0 holds, 1 the written word, 2 the old word
  localparam int MODE_A = WRITEMODE_A == "WRITETHROUGH" ? 1 : WRITEMODE_A == "READBEFOREWRITE" ? 2 : 0;
  localparam int MODE_B = WRITEMODE_B == "WRITETHROUGH" ? 1 : WRITEMODE_B == "READBEFOREWRITE" ? 2 : 0;

  function automatic [8:0] port_output(input int mode, input [8:0] held, input [8:0] written, input [8:0] old);
    if (mode == 1)      port_output = written;
    else if (mode == 2) port_output = old;
    else                port_output = held;
  endfunction

  always @(posedge CLKA) begin
    if (TRUE_DUAL) begin : narrow_access
      reg [10:0] addr_a, addr_b;
      reg [8:0]  old_a, old_b;
      reg        write_a, write_b;
      addr_a  = ada[13:3];
      addr_b  = adb[13:3];
      old_a   = narrow[addr_a];
      old_b   = narrow[addr_b];
      write_a = sela && WEA;
      write_b = selb && WEB;

      // Reads and write-mode outputs against the contents before this edge
      if (RSTA)         doa[8:0] <= '0;
      else if (write_a) doa[8:0] <= port_output(MODE_A, doa[8:0], dia[8:0], old_a);
      else if (sela)    doa[8:0] <= (write_b && addr_b == addr_a) ? 9'bx : old_a;
      if (RSTB)         dob[8:0] <= '0;
      else if (write_b) dob[8:0] <= port_output(MODE_B, dob[8:0], dib[8:0], old_b);
      else if (selb)    dob[8:0] <= (write_a && addr_a == addr_b) ? 9'bx : old_b;

      // Writes, a word written by both ports is undefined
      if (write_a && write_b && addr_a == addr_b) narrow[addr_a] <= 9'bx;
      else begin
        if (write_a) narrow[addr_a] <= dia[8:0];
        if (write_b) narrow[addr_b] <= dib[8:0];
      end
    end else begin : wide_access
      reg [8:0]  waddr, raddr;
      reg [35:0] word;
      reg        write;
      waddr = ada[13:5];
      raddr = adb[13:5];
      write = sela;
      word  = wide[waddr];
      for (int k = 0; k < 4; k++) if (ada[k]) word[9*k +: 9] = dwide[9*k +: 9];

      if (RSTB)      {dob, doa} <= '0;
      else if (selb) {dob, doa} <= (write && waddr == raddr) ? 36'bx : wide[raddr];
      if (write) wide[waddr] <= word;
    end
  end

endmodule

// PDPW16KD, lowered to a DP16KD exactly as the nextpnr packer renames its pins.
module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
  input  DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
  output DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  parameter DATA_WIDTH_W        = 36;
  parameter DATA_WIDTH_R        = 36;
  parameter REGMODE             = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W          = "0b000";
  parameter CSDECODE_R          = "0b000";
  parameter GSR                 = "ENABLED";

  // DI[17:0] to DIA, DI[35:18] to DIB, DOA to DO[35:18], DOB to DO[17:0], BE to ADA[3:0],
  // ADW to ADA[13:5], ADR to ADB. The write port has no write enable of its own.
  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (DATA_WIDTH_R),
    .REGMODE_A    (REGMODE),
    .REGMODE_B    (REGMODE),
    .RESETMODE    (RESETMODE),
    .CSDECODE_A   (CSDECODE_W),
    .CSDECODE_B   (CSDECODE_R)
  ) u_ebr (
    .DIA17(DI17), .DIA16(DI16), .DIA15(DI15), .DIA14(DI14), .DIA13(DI13), .DIA12(DI12), .DIA11(DI11), .DIA10(DI10), .DIA9(DI9),
    .DIA8(DI8), .DIA7(DI7), .DIA6(DI6), .DIA5(DI5), .DIA4(DI4), .DIA3(DI3), .DIA2(DI2), .DIA1(DI1), .DIA0(DI0),
    .DIB17(DI35), .DIB16(DI34), .DIB15(DI33), .DIB14(DI32), .DIB13(DI31), .DIB12(DI30), .DIB11(DI29), .DIB10(DI28), .DIB9(DI27),
    .DIB8(DI26), .DIB7(DI25), .DIB6(DI24), .DIB5(DI23), .DIB4(DI22), .DIB3(DI21), .DIB2(DI20), .DIB1(DI19), .DIB0(DI18),
    .ADA13(ADW8), .ADA12(ADW7), .ADA11(ADW6), .ADA10(ADW5), .ADA9(ADW4), .ADA8(ADW3), .ADA7(ADW2), .ADA6(ADW1), .ADA5(ADW0),
    .ADA4(1'b0), .ADA3(BE3), .ADA2(BE2), .ADA1(BE1), .ADA0(BE0),
    .CEA(CEW), .OCEA(1'b0), .CLKA(CLKW), .WEA(1'b1), .RSTA(1'b0), .CSA2(CSW2), .CSA1(CSW1), .CSA0(CSW0),
    .DOA17(DO35), .DOA16(DO34), .DOA15(DO33), .DOA14(DO32), .DOA13(DO31), .DOA12(DO30), .DOA11(DO29), .DOA10(DO28), .DOA9(DO27),
    .DOA8(DO26), .DOA7(DO25), .DOA6(DO24), .DOA5(DO23), .DOA4(DO22), .DOA3(DO21), .DOA2(DO20), .DOA1(DO19), .DOA0(DO18),
    .ADB13(ADR13), .ADB12(ADR12), .ADB11(ADR11), .ADB10(ADR10), .ADB9(ADR9), .ADB8(ADR8), .ADB7(ADR7), .ADB6(ADR6), .ADB5(ADR5),
    .ADB4(ADR4), .ADB3(ADR3), .ADB2(ADR2), .ADB1(ADR1), .ADB0(ADR0),
    .CEB(CER), .OCEB(OCER), .CLKB(CLKR), .WEB(1'b0), .RSTB(RST), .CSB2(CSR2), .CSB1(CSR1), .CSB0(CSR0),
    .DOB17(DO17), .DOB16(DO16), .DOB15(DO15), .DOB14(DO14), .DOB13(DO13), .DOB12(DO12), .DOB11(DO11), .DOB10(DO10), .DOB9(DO9),
    .DOB8(DO8), .DOB7(DO7), .DOB6(DO6), .DOB5(DO5), .DOB4(DO4), .DOB3(DO3), .DOB2(DO2), .DOB1(DO1), .DOB0(DO0)
  );

endmodule
