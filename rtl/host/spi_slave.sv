// SPI mode 0 register bridge, oversampled by the core clock.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REGISTER BUS MASTER
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ  = 8'h0B;

  typedef enum logic [2:0] {
    PHASE_OPCODE,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_IGNORE
  } phase_t;

  // PIN SYNCHRONIZERS
  // The first stages of SCLK and MOSI are the pins' input registers, and MISO leaves from its
  // pin's output register, so the pin delays inside the 87 ns of MISO valid are fixed and do
  // not depend on where the placer puts the flops.
  logic sclk_sync, cs_n_sync, mosi_sync;

  sync_bit #(.RESET_VALUE(1'b0), .PIN_STAGE(1'b1)) u_sync_sclk (.clk, .rst_n, .d(spi_sclk), .q(sclk_sync));
  sync_bit #(.RESET_VALUE(1'b0), .PIN_STAGE(1'b1), .PIN_FALLING(1'b1)) u_sync_mosi (
    .clk, .rst_n, .d(spi_mosi), .q(mosi_sync)
  );

  // The CS# synchronizer keeps running through reset, so at release it shows
  // the pin. A transaction that began before the release is then ignored,
  // and one that begins in the first cycle after it is taken.
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_cs_n (.clk, .rst_n(1'b1), .d(spi_cs_n), .q(cs_n_sync));

  // MOSI is taken on the falling core edge half a cycle before the edge that
  // first saw SCLK high. That instant lies within 10 ns either side of the
  // SCLK rise, so the 20 ns of setup and hold leave 10 ns on each side for
  // the pads and the aperture.
  logic sclk_previous;
  logic mosi_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_previous <= 1'b0;
      mosi_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_sync;
      mosi_previous <= mosi_sync;
    end
  end

  logic sclk_rise;
  assign sclk_rise = sclk_sync & ~sclk_previous;

  // TRANSACTION STATE
  phase_t      phase;
  logic        armed;                 // CS# seen high since reset
  logic        is_read;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [30:0] shift_out;
  (* syn_useioff = 1 *) logic miso_bit;  // top of shift_out, in the MISO output register
  logic [15:0] address;               // next bus access
  logic [31:0] read_data;

  logic [31:0] word_in;
  assign word_in = {shift_in, mosi_previous};

  logic active_rise;
  assign active_rise = sclk_rise & armed & ~cs_n_sync;

  // BUS REQUESTS
  // A read is started as soon as its address is known and the next word is
  // fetched while the current one shifts out, so every word is ready eight or
  // more SCLK periods before its first bit is driven.
  logic        start_request;
  logic        start_write;
  logic [15:0] start_address;

  always_comb begin
    start_request = 1'b0;
    start_write   = 1'b0;
    start_address = address;
    if (active_rise) begin
      unique case (phase)
        PHASE_ADDRESS: if (bit_count == 5'd15 && is_read) begin
          start_request = 1'b1;
          start_address = word_in[15:0];
        end
        PHASE_DUMMY: start_request = bit_count == 5'd7;
        PHASE_READ:  start_request = bit_count == 5'd31;
        PHASE_WRITE: begin
          start_request = bit_count == 5'd31;
          start_write   = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // SHIFT AND PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PHASE_OPCODE;
      armed     <= 1'b0;
      is_read   <= 1'b0;
      bit_count <= '0;
      address   <= '0;
      {miso_bit, shift_out} <= '0;
    end else if (cs_n_sync || !armed) begin
      phase     <= PHASE_OPCODE;
      armed     <= armed | cs_n_sync;
      bit_count <= '0;
      {miso_bit, shift_out} <= '0;
    end else if (sclk_rise) begin
      bit_count <= bit_count + 5'd1;
      unique case (phase)
        PHASE_OPCODE: if (bit_count == 5'd7) begin
          bit_count <= '0;
          is_read   <= word_in[7:0] == OPCODE_READ;
          if (word_in[7:0] == OPCODE_WRITE || word_in[7:0] == OPCODE_READ) phase <= PHASE_ADDRESS;
          else                                                            phase <= PHASE_IGNORE;
        end
        PHASE_ADDRESS: if (bit_count == 5'd15) begin
          bit_count <= '0;
          address   <= word_in[15:0] + {15'd0, is_read};
          if (is_read) phase <= PHASE_DUMMY;
          else         phase <= PHASE_WRITE;
        end
        PHASE_DUMMY: if (bit_count == 5'd7) begin
          bit_count <= '0;
          address   <= address + 16'd1;
          phase     <= PHASE_READ;
          {miso_bit, shift_out} <= read_data;
        end
        PHASE_READ: if (bit_count == 5'd31) begin
          address <= address + 16'd1;
          {miso_bit, shift_out} <= read_data;
        end else begin
          {miso_bit, shift_out} <= {shift_out, 1'b0};
        end
        PHASE_WRITE: if (bit_count == 5'd31) address <= address + 16'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sclk_rise) shift_in <= word_in[30:0];
  end

  // MISO changes on the third core edge after the SCLK rise reaches the pin,
  // or the fourth when the synchronizer resolves late, so at most 60 or 80 ns
  // before the output delay.
  assign spi_miso = miso_bit;

  // REGISTER BUS MASTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr  <= '0;
    end else if (start_request) begin
      reg_valid <= 1'b1;
      reg_write <= start_write;
      reg_addr  <= start_address;
    end else if (reg_ready) begin
      reg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_request)                        reg_wdata <= word_in;
    if (reg_valid && reg_ready && !reg_write) read_data <= reg_rdata;
  end

endmodule
