// ============================================================================
// scan_shift_tb.sv: shift patterns through the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int  CHAINS = 8;

  logic        clk_core = 1'b0;
  logic        rst_n    = 1'b0;
  logic [15:0] rx_data  = '0;
  wire  [15:0] tx_data;
  wire         tx_clk_out;
  wire         tx_valid;
  wire         tx_credit;
  wire         spi_miso;
  wire         pps;
  wire         holdover;
  wire         irq;

  // Shift mode: both test pins high, every domain on clk_core
  helsingor dut (
    .rx_clk     (1'b0),
    .rx_data    (rx_data),
    .rx_valid   (1'b0),
    .rx_credit  (1'b0),
    .tx_clk_in  (1'b0),
    .tx_clk_out (tx_clk_out),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_credit  (tx_credit),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .holdover   (holdover),
    .irq        (irq),
    .test_mode  (1'b1),
    .scan_en    (1'b1)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // ==========================================================================
  // Patterns
  // ==========================================================================
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Reset, then shift
  // ==========================================================================
  // Inputs change a quarter period after the rising edge and tx_data is
  // sampled a quarter period before the next one.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("shift error: +cycles missing");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end

    repeat (4) @(posedge clk_core);
    #(PERIOD / 4) rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = xorshift(pattern[chain]);
        rx_data[chain] = pattern[chain][0];
      end
      #(PERIOD / 2);
      $display("shift %0d %b %b", cycle, rx_data[7:0], tx_data[7:0]);
    end
    $display("shift done");
    $finish;
  end

endmodule
