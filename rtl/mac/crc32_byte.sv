// IEEE 802.3 CRC-32 advanced by one byte, least significant bit first.
module crc32_byte (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;   // reflected 0x04C11DB7

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      crc_out = (crc_out[0] ^ data[i]) ? ((crc_out >> 1) ^ POLYNOMIAL) : (crc_out >> 1);
    end
  end

endmodule
