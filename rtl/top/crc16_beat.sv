// ============================================================================
// crc16_beat.sv: one 16-bit beat of CRC-16/CCITT-FALSE
// ============================================================================

module crc16_beat (
  input  logic [15:0] crc_in,
  input  logic [15:0] beat,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // bit 15 first
  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (crc_out[15] ^ beat[bit_index]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
