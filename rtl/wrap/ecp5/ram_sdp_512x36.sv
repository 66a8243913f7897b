// Simple dual-port 512 x 36 memory on one PDPW16KD, one read cycle.
module ram_sdp_512x36 (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  waddr,
  input  logic [35:0] wdata,
  input  logic        read,
  input  logic [8:0]  raddr,
  output logic [35:0] rdata
);

  logic [35:0] read_word;

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("NOREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_W   ("0b000"),
    .CSDECODE_R   ("0b000")
  ) u_ebr (
    // WRITE PORT
    .CLKW(clk), .CEW(write), .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
    .ADW0(waddr[0]), .ADW1(waddr[1]), .ADW2(waddr[2]), .ADW3(waddr[3]), .ADW4(waddr[4]), .ADW5(waddr[5]), .ADW6(waddr[6]), .ADW7(waddr[7]), .ADW8(waddr[8]),
    .DI0(wdata[0]), .DI1(wdata[1]), .DI2(wdata[2]), .DI3(wdata[3]), .DI4(wdata[4]), .DI5(wdata[5]),
    .DI6(wdata[6]), .DI7(wdata[7]), .DI8(wdata[8]), .DI9(wdata[9]), .DI10(wdata[10]), .DI11(wdata[11]),
    .DI12(wdata[12]), .DI13(wdata[13]), .DI14(wdata[14]), .DI15(wdata[15]), .DI16(wdata[16]), .DI17(wdata[17]),
    .DI18(wdata[18]), .DI19(wdata[19]), .DI20(wdata[20]), .DI21(wdata[21]), .DI22(wdata[22]), .DI23(wdata[23]),
    .DI24(wdata[24]), .DI25(wdata[25]), .DI26(wdata[26]), .DI27(wdata[27]), .DI28(wdata[28]), .DI29(wdata[29]),
    .DI30(wdata[30]), .DI31(wdata[31]), .DI32(wdata[32]), .DI33(wdata[33]), .DI34(wdata[34]), .DI35(wdata[35]),

    // READ PORT
    .CLKR(clk), .CER(read), .OCER(1'b1), .RST(1'b0), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
    .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0), .ADR5(raddr[0]), .ADR6(raddr[1]),
    .ADR7(raddr[2]), .ADR8(raddr[3]), .ADR9(raddr[4]), .ADR10(raddr[5]), .ADR11(raddr[6]), .ADR12(raddr[7]), .ADR13(raddr[8]),
    .DO0(read_word[0]), .DO1(read_word[1]), .DO2(read_word[2]), .DO3(read_word[3]), .DO4(read_word[4]), .DO5(read_word[5]),
    .DO6(read_word[6]), .DO7(read_word[7]), .DO8(read_word[8]), .DO9(read_word[9]), .DO10(read_word[10]), .DO11(read_word[11]),
    .DO12(read_word[12]), .DO13(read_word[13]), .DO14(read_word[14]), .DO15(read_word[15]), .DO16(read_word[16]), .DO17(read_word[17]),
    .DO18(read_word[18]), .DO19(read_word[19]), .DO20(read_word[20]), .DO21(read_word[21]), .DO22(read_word[22]), .DO23(read_word[23]),
    .DO24(read_word[24]), .DO25(read_word[25]), .DO26(read_word[26]), .DO27(read_word[27]), .DO28(read_word[28]), .DO29(read_word[29]),
    .DO30(read_word[30]), .DO31(read_word[31]), .DO32(read_word[32]), .DO33(read_word[33]), .DO34(read_word[34]), .DO35(read_word[35])
  );

  // The primitive returns the two 18-bit halves of a 36-bit word swapped (DI[17:0] comes back
  // on DO[35:18]), so they are swapped back here.
  assign rdata = {read_word[17:0], read_word[35:18]};

endmodule
