// ============================================================================
// sram_2p_256x32.sv: two-port 256x32 macro with test ports
// ============================================================================

module sram_2p_256x32 (
  // port A
  input  logic        a_clock,
  input  logic        a_write_enable,
  input  logic        a_read_enable,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        a_bist_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,

  // port B
  input  logic        b_clock,
  input  logic        b_write_enable,
  input  logic        b_read_enable,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,
  input  logic        b_bist_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [7:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clock),
    .A_MEN       (a_write_enable | a_read_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clock),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_write | a_bist_read),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clock),
    .B_MEN       (b_write_enable | b_read_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clock),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_write | b_bist_read),
    .B_BIST_WEN  (b_bist_write),
    .B_BIST_REN  (b_bist_read),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
