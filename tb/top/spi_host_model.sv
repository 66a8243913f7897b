`timescale 1ps/1ps
module spi_host_model (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam longint HalfPeriod = 62500;    // 8 MHz
  localparam longint LeadTime   = 100000;   // CS# low to first SCLK rise
  localparam longint LagTime    = 100000;   // last SCLK fall to CS# high
  localparam longint GapTime    = 200000;   // CS# high between transactions
  localparam longint PhaseStep  = 1370;     // start offset step against the core clock

  localparam logic [7:0] OpWrite = 8'h02;
  localparam logic [7:0] OpRead  = 8'h0B;

  longint release_time = 0;   // last CS# rise
  int     transactions = 0;
  longint mosi_change  = HalfPeriod;   // MOSI moves this long after SCLK rises

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    void'($value$plusargs("spi_mosi_change=%d", mosi_change));
    if (mosi_change < 10000 || mosi_change > 2 * HalfPeriod - 10000)
      $fatal(1, "spi_host_model: MOSI change at %0d ps breaks the 10 ns setup or hold", mosi_change);
  end

  // TRANSFER
  // Each transaction starts at a slightly different phase of the core
  // clock, so the oversampling is exercised over the whole 20 ns. MISO is
  // taken at the instant SCLK rises, the latest point the interface allows.
  task automatic transfer(input logic [7:0] out_bytes [$], output logic [7:0] in_bytes [$]);
    longint wait_time = release_time + GapTime - $time;
    int     count     = 8 * out_bytes.size();
    logic   value;

    in_bytes.delete();
    if (wait_time > 0)
      #(wait_time);
    #((transactions * PhaseStep) % 20000);
    cs_n = 1'b0;
    mosi = out_bytes[0][7];
    #(LeadTime - HalfPeriod);

    for (int n = 0; n < count; n++) begin
      logic next = n + 1 < count ? out_bytes[(n + 1) / 8][7 - (n + 1) % 8] : 1'b0;
      #(HalfPeriod);
      value = miso;
      if (n % 8 == 0)
        in_bytes.push_back(8'h00);
      in_bytes[n / 8][7 - n % 8] = value;
      sclk = 1'b1;
      if (mosi_change <= HalfPeriod) begin
        #(mosi_change);
        mosi = next;
        #(HalfPeriod - mosi_change);
        sclk = 1'b0;
      end else begin
        #(HalfPeriod);
        sclk = 1'b0;
        #(mosi_change - HalfPeriod);
        mosi = next;
        #(2 * HalfPeriod - mosi_change);
        continue;
      end
    end

    #(LagTime);
    cs_n = 1'b1;
    mosi = 1'b0;
    release_time = $time;
    transactions++;
  endtask

  // TRANSACTIONS
  task automatic write_burst(input logic [15:0] address, input logic [31:0] words [$]);
    logic [7:0] out_bytes [$];
    logic [7:0] in_bytes [$];
    out_bytes = '{OpWrite, address[15:8], address[7:0]};
    foreach (words[w])
      for (int b = 3; b >= 0; b--)
        out_bytes.push_back(words[w][8 * b +: 8]);
    transfer(out_bytes, in_bytes);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    write_burst(address, words);
  endtask

  task automatic read_burst(input logic [15:0] address, input int count, output logic [31:0] words [$]);
    logic [7:0] out_bytes [$];
    logic [7:0] in_bytes [$];
    out_bytes = '{OpRead, address[15:8], address[7:0], 8'h00};
    for (int n = 0; n < 4 * count; n++)
      out_bytes.push_back(8'h00);
    transfer(out_bytes, in_bytes);
    words.delete();
    for (int w = 0; w < count; w++)
      words.push_back({in_bytes[4 + 4 * w], in_bytes[5 + 4 * w], in_bytes[6 + 4 * w], in_bytes[7 + 4 * w]});
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_burst(address, 1, words);
    value = words[0];
  endtask

endmodule
