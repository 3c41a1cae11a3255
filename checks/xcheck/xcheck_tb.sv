// ============================================================================
// xcheck_tb.sv: control outputs known after reset, idle inputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 7.518;
  localparam real LINK_PERIOD  = 10.0;
  localparam real SAMPLE_STEP  = 0.5;
  localparam int  RESET_CYCLES = 20;

  logic        clk_core  = 1'b0;
  logic        rx_clk    = 1'b0;
  logic        tx_clk_in = 1'b0;
  logic        rst_n;
  logic        spi_cs_n;
  logic        test_mode;
  logic        scan_en;
  wire  [15:0] tx_data;
  wire         tx_clk_out;
  wire         tx_valid;
  wire         tx_credit;
  wire         spi_miso;
  wire         pps;
  wire         holdover;
  wire         irq;

  helsingor dut (
    .rx_clk     (rx_clk),
    .rx_data    (16'h0000),
    .rx_valid   (1'b0),
    .rx_credit  (1'b0),
    .tx_clk_in  (tx_clk_in),
    .tx_clk_out (tx_clk_out),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_credit  (tx_credit),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sclk   (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .holdover   (holdover),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Inputs leave x only once every process waits at time 0, so that each
  // asynchronous reset sees its falling edge.
  initial begin
    #0;
    rst_n     = 1'b0;
    spi_cs_n  = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2) rx_clk = ~rx_clk;

  // egress clock offset from the ingress clock
  initial begin
    #1.7;
    forever #(LINK_PERIOD / 2) tx_clk_in = ~tx_clk_in;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each output is reported at its first unknown sample and counted at every one.
  int   samples;
  int   unknown;
  logic reported [23];

  task automatic check(input int index, input string name, input logic value);
    if ((^value) === 1'bx) begin
      unknown++;
      if (!reported[index]) $display("xcheck unknown %s=%b at %0.3f ns", name, value, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  task automatic check_outputs;
    samples++;
    check(0, "tx_clk_out", tx_clk_out);
    check(1, "tx_valid", tx_valid);
    check(2, "tx_credit", tx_credit);
    check(3, "spi_miso", spi_miso);
    check(4, "pps", pps);
    check(5, "holdover", holdover);
    check(6, "irq", irq);
    for (int index = 0; index < 16; index++) begin
      check(7 + index, $sformatf("tx_data[%0d]", index), tx_data[index]);
    end
  endtask

  // ==========================================================================
  // Reset, release and idle
  // ==========================================================================
  int  cycles;
  real released;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("xcheck error: +cycles missing");
      $finish;
    end
    for (int index = 0; index < 23; index++) reported[index] = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4) rst_n = 1'b1;
    released = $realtime;

    while ($realtime < released + cycles * CORE_PERIOD) begin
      check_outputs();
      #(SAMPLE_STEP);
    end
    $display("xcheck samples %0d unknown %0d", samples, unknown);
    $display("xcheck done");
    $finish;
  end

endmodule
