// True dual-port 2048 x 9 memory on one DP16KD, one read cycle on each port.
module ram_tdp_2kx9 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [10:0] a_addr,
  input  logic [8:0]  a_wdata,
  output logic [8:0]  a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [10:0] b_addr,
  input  logic [8:0]  b_wdata,
  output logic [8:0]  b_rdata
);

  // In the 9-bit shape the word address sits on AD[13:3]. NORMAL write mode leaves the read
  // register unchanged by a write, as the generic body does.
  DP16KD #(
    .DATA_WIDTH_A (9),
    .DATA_WIDTH_B (9),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000")
  ) u_ebr (
    // PORT A
    .CLKA(clk), .CEA(a_enable), .OCEA(1'b1), .WEA(a_write), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(a_addr[0]), .ADA4(a_addr[1]), .ADA5(a_addr[2]), .ADA6(a_addr[3]),
    .ADA7(a_addr[4]), .ADA8(a_addr[5]), .ADA9(a_addr[6]), .ADA10(a_addr[7]), .ADA11(a_addr[8]), .ADA12(a_addr[9]), .ADA13(a_addr[10]),
    .DIA0(a_wdata[0]), .DIA1(a_wdata[1]), .DIA2(a_wdata[2]), .DIA3(a_wdata[3]), .DIA4(a_wdata[4]), .DIA5(a_wdata[5]),
    .DIA6(a_wdata[6]), .DIA7(a_wdata[7]), .DIA8(a_wdata[8]), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
    .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DOA0(a_rdata[0]), .DOA1(a_rdata[1]), .DOA2(a_rdata[2]), .DOA3(a_rdata[3]), .DOA4(a_rdata[4]), .DOA5(a_rdata[5]),
    .DOA6(a_rdata[6]), .DOA7(a_rdata[7]), .DOA8(a_rdata[8]), .DOA9(), .DOA10(), .DOA11(),
    .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
    // PORT B
    .CLKB(clk), .CEB(b_enable), .OCEB(1'b1), .WEB(b_write), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(b_addr[0]), .ADB4(b_addr[1]), .ADB5(b_addr[2]), .ADB6(b_addr[3]),
    .ADB7(b_addr[4]), .ADB8(b_addr[5]), .ADB9(b_addr[6]), .ADB10(b_addr[7]), .ADB11(b_addr[8]), .ADB12(b_addr[9]), .ADB13(b_addr[10]),
    .DIB0(b_wdata[0]), .DIB1(b_wdata[1]), .DIB2(b_wdata[2]), .DIB3(b_wdata[3]), .DIB4(b_wdata[4]), .DIB5(b_wdata[5]),
    .DIB6(b_wdata[6]), .DIB7(b_wdata[7]), .DIB8(b_wdata[8]), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(b_rdata[0]), .DOB1(b_rdata[1]), .DOB2(b_rdata[2]), .DOB3(b_rdata[3]), .DOB4(b_rdata[4]), .DOB5(b_rdata[5]),
    .DOB6(b_rdata[6]), .DOB7(b_rdata[7]), .DOB8(b_rdata[8]), .DOB9(), .DOB10(), .DOB11(),
    .DOB12(), .DOB13(), .DOB14(), .DOB15(), .DOB16(), .DOB17()
  );

endmodule
