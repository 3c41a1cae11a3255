// ============================================================================
// helsingor_tb.sv: self-checking chip testbench of Helsingor-BTD
// ============================================================================

`timescale 1ns/1ps

module helsingor_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        rx_clk    = 1'b0;
  logic [15:0] rx_data   = 16'h0000;
  logic        rx_valid  = 1'b0;
  logic        rx_credit = 1'b0;
  logic        tx_clk_in = 1'b0;
  wire         tx_clk_out;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_credit;
  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  wire         spi_miso;
  wire         pps;
  wire         holdover;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

  helsingor dut (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_credit  (rx_credit),
    .tx_clk_in  (tx_clk_in),
    .tx_clk_out (tx_clk_out),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_credit  (tx_credit),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .holdover   (holdover),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  `include "bench_state.svh"

  // Methods live in a class so that each is generated once, not at every call.
  class bench;
    `include "bench_base.svh"
    `include "bench_time.svh"
    `include "bench_scoreboard.svh"
    `include "bench_router.svh"
    `include "bench_tasks.svh"
    `include "bench_tests.svh"
  endclass

  `include "bench_processes.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    real period_argument;
    int  seed_argument;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_argument) != 0)
      core_period = period_argument;
    if ($value$plusargs("seed=%d", seed_argument) != 0)
      seed = seed_argument;
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0107);
    if (rng_state == 0)
      rng_state = 1;
    bench::check_crc_example();
    bench::note($sformatf("run %s, clk_core %0.3f ns, seed %0d", test_name, core_period, seed));

    case (test_name)
      "workload":     bench::test_workload();
      "resets":       bench::test_resets();
      "framing":      bench::test_framing();
      "overrun":      bench::test_overrun();
      "backlog":      bench::test_backlog();
      "phase":        bench::test_phase();
      "dedup":        bench::test_dedup();
      "time":         bench::test_time();
      "mbist":        bench::test_mbist();
      "mbist_faults": bench::test_mbist_faults();
      default: begin
        bench::error($sformatf("unknown test %s", test_name));
        bench::finish_run();
      end
    endcase
    bench::finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    bench::error($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    bench::finish_run();
  end

endmodule
