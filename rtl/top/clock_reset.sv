// ============================================================================
// clock_reset.sv: test clock muxes and reset synchronizers
// ============================================================================

module clock_reset (
  // from the pads
  input  logic clk_core,
  input  logic rx_clk,
  input  logic tx_clk_in,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,

  // port resets forced from clk_core while a link clock is stopped
  input  logic rx_force_reset,
  input  logic tx_force_reset,

  // clocks
  output logic core_clock,
  output logic rx_clock,
  output logic tx_clock,
  output logic spi_clock,

  // resets
  output logic core_reset_n,
  output logic rx_reset_n,
  output logic tx_reset_n,
  output logic rx_port_reset_n,
  output logic tx_port_reset_n,
  output logic spi_reset_n,
  output logic spi_frame_reset_n
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  assign core_clock = clk_core;

  clock_mux u_rx_test_mux (
    .clock_0   (rx_clk),
    .clock_1   (clk_core),
    .select    (test_mode),
    .clock_out (rx_clock)
  );

  clock_mux u_tx_test_mux (
    .clock_0   (tx_clk_in),
    .clock_1   (clk_core),
    .select    (test_mode),
    .clock_out (tx_clock)
  );

  clock_mux u_spi_test_mux (
    .clock_0   (spi_sclk),
    .clock_1   (clk_core),
    .select    (test_mode),
    .clock_out (spi_clock)
  );

  // ==========================================================================
  // Chip reset per domain
  // ==========================================================================
  reset_synchronizer u_core_reset (
    .clock       (core_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_rx_reset (
    .clock       (rx_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  reset_synchronizer u_tx_reset (
    .clock       (tx_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

  // ==========================================================================
  // Port resets
  // ==========================================================================
  // The forced terms come from clk_core flops, so test mode masks them and scan sees the pin.
  logic rx_port_request_n;
  logic tx_port_request_n;

  assign rx_port_request_n = rst_n && (test_mode || !rx_force_reset);
  assign tx_port_request_n = rst_n && (test_mode || !tx_force_reset);

  reset_synchronizer u_rx_port_reset (
    .clock       (rx_clock),
    .reset_in_n  (rx_port_request_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_port_reset_n)
  );

  reset_synchronizer u_tx_port_reset (
    .clock       (tx_clock),
    .reset_in_n  (tx_port_request_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_port_reset_n)
  );

  // ==========================================================================
  // SPI
  // ==========================================================================
  // The SPI clock is idle whenever rst_n or spi_cs_n rises, so both release asynchronously.
  assign spi_reset_n       = rst_n;
  assign spi_frame_reset_n = rst_n && (test_mode || !spi_cs_n);

endmodule
