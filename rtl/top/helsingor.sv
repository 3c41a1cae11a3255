// ============================================================================
// helsingor.sv: chip top level with pad ring
// ============================================================================

module helsingor (
  // west: ingress link
  input  wire        rx_clk,
  input  wire [15:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_credit,

  // east: egress link
  input  wire        tx_clk_in,
  output wire        tx_clk_out,
  output wire [15:0] tx_data,
  output wire        tx_valid,
  output wire        tx_credit,

  // south: clock, reset, SPI and board outputs
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        pps,
  output wire        holdover,
  output wire        irq,

  // north: test controls
  input  wire        test_mode,
  input  wire        scan_en
);

  // ==========================================================================
  // Pad ring
  // ==========================================================================
  logic        pin_rx_clk;
  logic [15:0] pin_rx_data;
  logic        pin_rx_valid;
  logic        pin_rx_credit;
  logic        pin_tx_clk_in;
  logic        pin_tx_clk_out;
  logic [15:0] pin_tx_data;
  logic        pin_tx_valid;
  logic        pin_tx_credit;
  logic        pin_clk_core;
  logic        pin_rst_n;
  logic        pin_spi_sclk;
  logic        pin_spi_cs_n;
  logic        pin_spi_mosi;
  logic        pin_spi_miso;
  logic        pin_pps;
  logic        pin_holdover;
  logic        pin_irq;
  logic        pin_test_mode;
  logic        pin_scan_en;

  // Supply pins connect by abutment in the ring. The kit models declare the pad pin inout,
  // also on input pads.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // west side
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_west0  ();
  sg13g2_IOPadIn      u_pad_rx_credit    (.pad (rx_credit), .p2c (pin_rx_credit));
  sg13g2_IOPadIn      u_pad_rx_valid     (.pad (rx_valid), .p2c (pin_rx_valid));
  sg13g2_IOPadIn      u_pad_rx_data_0    (.pad (rx_data[0]), .p2c (pin_rx_data[0]));
  sg13g2_IOPadIn      u_pad_rx_data_1    (.pad (rx_data[1]), .p2c (pin_rx_data[1]));
  sg13g2_IOPadIn      u_pad_rx_data_2    (.pad (rx_data[2]), .p2c (pin_rx_data[2]));
  sg13g2_IOPadIn      u_pad_rx_data_3    (.pad (rx_data[3]), .p2c (pin_rx_data[3]));
  sg13g2_IOPadIn      u_pad_rx_data_4    (.pad (rx_data[4]), .p2c (pin_rx_data[4]));
  sg13g2_IOPadIn      u_pad_rx_data_5    (.pad (rx_data[5]), .p2c (pin_rx_data[5]));
  sg13g2_IOPadIn      u_pad_rx_data_6    (.pad (rx_data[6]), .p2c (pin_rx_data[6]));
  sg13g2_IOPadIn      u_pad_rx_data_7    (.pad (rx_data[7]), .p2c (pin_rx_data[7]));
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_west0    ();
  sg13g2_IOPadIn      u_pad_rx_clk       (.pad (rx_clk), .p2c (pin_rx_clk));
  (* keep *) sg13g2_IOPadVss    u_pad_vss_west0    ();
  sg13g2_IOPadIn      u_pad_rx_data_8    (.pad (rx_data[8]), .p2c (pin_rx_data[8]));
  sg13g2_IOPadIn      u_pad_rx_data_9    (.pad (rx_data[9]), .p2c (pin_rx_data[9]));
  sg13g2_IOPadIn      u_pad_rx_data_10   (.pad (rx_data[10]), .p2c (pin_rx_data[10]));
  sg13g2_IOPadIn      u_pad_rx_data_11   (.pad (rx_data[11]), .p2c (pin_rx_data[11]));
  sg13g2_IOPadIn      u_pad_rx_data_12   (.pad (rx_data[12]), .p2c (pin_rx_data[12]));
  sg13g2_IOPadIn      u_pad_rx_data_13   (.pad (rx_data[13]), .p2c (pin_rx_data[13]));
  sg13g2_IOPadIn      u_pad_rx_data_14   (.pad (rx_data[14]), .p2c (pin_rx_data[14]));
  sg13g2_IOPadIn      u_pad_rx_data_15   (.pad (rx_data[15]), .p2c (pin_rx_data[15]));
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_west0  ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_west1  ();

  // east side
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_east0  ();
  sg13g2_IOPadOut16mA u_pad_tx_credit    (.pad (tx_credit), .c2p (pin_tx_credit));
  sg13g2_IOPadOut16mA u_pad_tx_valid     (.pad (tx_valid), .c2p (pin_tx_valid));
  sg13g2_IOPadOut16mA u_pad_tx_data_0    (.pad (tx_data[0]), .c2p (pin_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data_1    (.pad (tx_data[1]), .c2p (pin_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data_2    (.pad (tx_data[2]), .c2p (pin_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data_3    (.pad (tx_data[3]), .c2p (pin_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_tx_data_4    (.pad (tx_data[4]), .c2p (pin_tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_tx_data_5    (.pad (tx_data[5]), .c2p (pin_tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_tx_data_6    (.pad (tx_data[6]), .c2p (pin_tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_tx_data_7    (.pad (tx_data[7]), .c2p (pin_tx_data[7]));
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_east0    ();
  sg13g2_IOPadIn      u_pad_tx_clk_in    (.pad (tx_clk_in), .p2c (pin_tx_clk_in));
  sg13g2_IOPadOut16mA u_pad_tx_clk_out   (.pad (tx_clk_out), .c2p (pin_tx_clk_out));
  (* keep *) sg13g2_IOPadVss    u_pad_vss_east0    ();
  sg13g2_IOPadOut16mA u_pad_tx_data_8    (.pad (tx_data[8]), .c2p (pin_tx_data[8]));
  sg13g2_IOPadOut16mA u_pad_tx_data_9    (.pad (tx_data[9]), .c2p (pin_tx_data[9]));
  sg13g2_IOPadOut16mA u_pad_tx_data_10   (.pad (tx_data[10]), .c2p (pin_tx_data[10]));
  sg13g2_IOPadOut16mA u_pad_tx_data_11   (.pad (tx_data[11]), .c2p (pin_tx_data[11]));
  sg13g2_IOPadOut16mA u_pad_tx_data_12   (.pad (tx_data[12]), .c2p (pin_tx_data[12]));
  sg13g2_IOPadOut16mA u_pad_tx_data_13   (.pad (tx_data[13]), .c2p (pin_tx_data[13]));
  sg13g2_IOPadOut16mA u_pad_tx_data_14   (.pad (tx_data[14]), .c2p (pin_tx_data[14]));
  sg13g2_IOPadOut16mA u_pad_tx_data_15   (.pad (tx_data[15]), .c2p (pin_tx_data[15]));
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_east0  ();

  // south side
  (* keep *) sg13g2_IOPadVss    u_pad_vss_south0   ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_south0 ();
  sg13g2_IOPadIn      u_pad_spi_sclk     (.pad (spi_sclk), .p2c (pin_spi_sclk));
  sg13g2_IOPadIn      u_pad_spi_cs_n     (.pad (spi_cs_n), .p2c (pin_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_mosi     (.pad (spi_mosi), .p2c (pin_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso     (.pad (spi_miso), .c2p (pin_spi_miso));
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_south0   ();
  sg13g2_IOPadIn      u_pad_clk_core     (.pad (clk_core), .p2c (pin_clk_core));
  (* keep *) sg13g2_IOPadVss    u_pad_vss_south1   ();
  sg13g2_IOPadIn      u_pad_rst_n        (.pad (rst_n), .p2c (pin_rst_n));
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_south1   ();
  sg13g2_IOPadOut16mA u_pad_pps          (.pad (pps), .c2p (pin_pps));
  sg13g2_IOPadOut16mA u_pad_holdover     (.pad (holdover), .c2p (pin_holdover));
  sg13g2_IOPadOut16mA u_pad_irq          (.pad (irq), .c2p (pin_irq));
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_south1 ();

  // north side
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_north0   ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_north0   ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_north1   ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_north1   ();
  sg13g2_IOPadIn      u_pad_test_mode    (.pad (test_mode), .p2c (pin_test_mode));
  sg13g2_IOPadIn      u_pad_scan_en      (.pad (scan_en), .p2c (pin_scan_en));
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_north2   ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_north2   ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_north1 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_north3   ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_north3   ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic spi_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic rx_port_reset_n;
  logic tx_port_reset_n;
  logic spi_reset_n;
  logic spi_frame_reset_n;
  logic rx_force_reset;
  logic tx_force_reset;

  clock_reset u_clock_reset (
    .clk_core          (pin_clk_core),
    .rx_clk            (pin_rx_clk),
    .tx_clk_in         (pin_tx_clk_in),
    .spi_sclk          (pin_spi_sclk),
    .rst_n             (pin_rst_n),
    .spi_cs_n          (pin_spi_cs_n),
    .test_mode         (pin_test_mode),
    .rx_force_reset    (rx_force_reset),
    .tx_force_reset    (tx_force_reset),
    .core_clock        (core_clock),
    .rx_clock          (rx_clock),
    .tx_clock          (tx_clock),
    .spi_clock         (spi_clock),
    .core_reset_n      (core_reset_n),
    .rx_reset_n        (rx_reset_n),
    .tx_reset_n        (tx_reset_n),
    .rx_port_reset_n   (rx_port_reset_n),
    .tx_port_reset_n   (tx_port_reset_n),
    .spi_reset_n       (spi_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n)
  );

  // ==========================================================================
  // Core reset, one register stage per unit
  // ==========================================================================
  // One synchronizer output cannot reach every core flop within the recovery
  // time, so each unit has a stage of its own, placed with its flops.
  logic rx_fifo_reset_n;
  logic tx_fifo_reset_n;
  logic spi_core_reset_n;
  logic registers_reset_n;
  logic mbist_reset_n;
  logic forwarding_reset_n;
  logic timekeeping_reset_n;

  reset_stage u_rx_fifo_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (rx_fifo_reset_n)
  );

  reset_stage u_tx_fifo_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (tx_fifo_reset_n)
  );

  reset_stage u_spi_core_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (spi_core_reset_n)
  );

  reset_stage u_registers_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (registers_reset_n)
  );

  reset_stage u_mbist_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (mbist_reset_n)
  );

  reset_stage u_forwarding_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (forwarding_reset_n)
  );

  reset_stage u_timekeeping_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (pin_test_mode),
    .reset_out_n (timekeeping_reset_n)
  );

  // link sides of the two-port macros, from clk_core during the memory test
  logic memory_clock_select;
  logic rx_memory_clock;
  logic rx_link_selected;
  logic rx_core_selected;
  logic tx_memory_clock;
  logic tx_link_selected;
  logic tx_core_selected;

  clock_mux_glitch_free u_rx_memory_clock_mux (
    .clock_link    (rx_clock),
    .clock_core    (core_clock),
    .link_reset_n  (rx_port_reset_n),
    .core_reset_n  (core_reset_n),
    .select_core   (memory_clock_select),
    .link_held     (rx_force_reset),
    .test_mode     (pin_test_mode),
    .clock_out     (rx_memory_clock),
    .link_selected (rx_link_selected),
    .core_selected (rx_core_selected)
  );

  clock_mux_glitch_free u_tx_memory_clock_mux (
    .clock_link    (tx_clock),
    .clock_core    (core_clock),
    .link_reset_n  (tx_port_reset_n),
    .core_reset_n  (core_reset_n),
    .select_core   (memory_clock_select),
    .link_held     (tx_force_reset),
    .test_mode     (pin_test_mode),
    .clock_out     (tx_memory_clock),
    .link_selected (tx_link_selected),
    .core_selected (tx_core_selected)
  );

  // ==========================================================================
  // Memory test command bus
  // ==========================================================================
  logic       mbist_busy;
  logic       mbist_done;
  logic       mbist_refused;
  logic [15:0] mbist_cycles;
  logic       mbist_done_event;
  logic       mbist_fail_event;
  logic       mbist_refused_event;
  logic       mbist_start;
  logic [6:0] mbist_inject;
  logic [6:0] mbist_fail;
  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;
  logic       bist_port_b;
  logic       bist_write_a;
  logic       bist_read_a;
  logic       bist_write_b;
  logic       bist_read_b;

  assign bist_write_a = bist_write && !bist_port_b;
  assign bist_read_a  = bist_read && !bist_port_b;
  assign bist_write_b = bist_write && bist_port_b;
  assign bist_read_b  = bist_read && bist_port_b;

  // ==========================================================================
  // Ingress: link_rx, RX FIFO and reader
  // ==========================================================================
  logic        rx_reset;
  logic        rx_hold_request;
  logic        rx_hold;
  logic        rx_in_reset;
  logic        rx_link_in_reset;
  logic        rx_link_locked;
  logic        rx_locked;
  logic        credits_ready;
  logic [7:0]  rx_write_pointer_gray;
  logic [7:0]  rx_read_pointer_gray;
  logic [2:0]  rx_commit_count_gray;
  logic [2:0]  rx_discard_count_gray;
  logic [2:0]  rx_overrun_count_gray;
  logic [31:0] rx_cycle_count_gray;
  logic [15:0] egress_credit_gray;
  logic [7:0]  ingress_credit_gray;
  logic [2:0]  rx_message_delta;
  logic [2:0]  rx_discard_delta;

  logic        rx_ram_write_enable;
  logic [7:0]  rx_ram_write_address;
  logic [31:0] rx_ram_write_data;
  logic [31:0] rx_ram_a_read_data;
  logic [31:0] rx_ram_a_read_data_q;
  logic        rx_ram_read_enable;
  logic [7:0]  rx_ram_read_address;
  logic [31:0] rx_ram_b_read_data;
  logic [31:0] rx_ram_b_read_data_q;

  logic        rx_bist_enable_a;
  logic        rx_bist_write_a;
  logic        rx_bist_read_a;
  logic [7:0]  rx_bist_address_a;
  logic [31:0] rx_bist_data_a;
  logic        rx_fail_a;
  logic        rx_bist_enable_b;
  logic        rx_bist_write_b;
  logic        rx_bist_read_b;
  logic [7:0]  rx_bist_address_b;
  logic [31:0] rx_bist_data_b;
  logic        rx_fail_b;

  logic        stream_rx_valid;
  logic        stream_rx_ready;
  logic        stream_rx_first;
  logic [15:0] stream_rx_beat;
  logic [63:0] stream_rx_arrival;
  logic        stream_rx_stale;
  logic [63:0] time_now;
  logic [15:0] stale_limit;

  assign rx_hold_request = rx_reset || mbist_busy;

  link_rx u_link_rx (
    .rx_clock           (rx_clock),
    .memory_clock       (rx_memory_clock),
    .reset_n            (rx_reset_n),
    .port_reset_n       (rx_port_reset_n),
    .scan_en            (pin_scan_en),
    .rx_data            (pin_rx_data),
    .rx_valid           (pin_rx_valid),
    .rx_credit          (pin_rx_credit),
    .hold               (rx_hold),
    .link_selected      (rx_link_selected),
    .port_in_reset      (rx_link_in_reset),
    .locked             (rx_link_locked),
    .ram_write_enable   (rx_ram_write_enable),
    .ram_address        (rx_ram_write_address),
    .ram_write_data     (rx_ram_write_data),
    .ram_read_data      (rx_ram_a_read_data),
    .ram_read_data_q    (rx_ram_a_read_data_q),
    .read_pointer_gray  (rx_read_pointer_gray),
    .write_pointer_gray (rx_write_pointer_gray),
    .commit_count_gray  (rx_commit_count_gray),
    .discard_count_gray (rx_discard_count_gray),
    .overrun_count_gray (rx_overrun_count_gray),
    .cycle_count_gray   (rx_cycle_count_gray),
    .egress_credit_gray (egress_credit_gray)
  );

  sram_2p_256x32 u_rx_fifo_ram (
    .a_clock           (rx_memory_clock),
    .a_write_enable    (rx_ram_write_enable),
    .a_read_enable     (1'b0),
    .a_address         (rx_ram_write_address),
    .a_write_data      (rx_ram_write_data),
    .a_read_data       (rx_ram_a_read_data),
    .a_bist_enable     (rx_bist_enable_a),
    .a_bist_write      (rx_bist_write_a),
    .a_bist_read       (rx_bist_read_a),
    .a_bist_address    (rx_bist_address_a),
    .a_bist_write_data (rx_bist_data_a),
    .b_clock           (core_clock),
    .b_write_enable    (1'b0),
    .b_read_enable     (rx_ram_read_enable),
    .b_address         (rx_ram_read_address),
    .b_write_data      (32'd0),
    .b_read_data       (rx_ram_b_read_data),
    .b_bist_enable     (rx_bist_enable_b),
    .b_bist_write      (rx_bist_write_b),
    .b_bist_read       (rx_bist_read_b),
    .b_bist_address    (rx_bist_address_b),
    .b_bist_write_data (rx_bist_data_b)
  );

  bist_collar #(
    .WIDTH (32)
  ) u_rx_fifo_collar_a (
    .clock                 (core_clock),
    .reset_n               (rx_fifo_reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write_a),
    .bist_read             (bist_read_a),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (mbist_inject[0]),
    .macro_bist_enable     (rx_bist_enable_a),
    .macro_bist_write      (rx_bist_write_a),
    .macro_bist_read       (rx_bist_read_a),
    .macro_bist_address    (rx_bist_address_a),
    .macro_bist_write_data (rx_bist_data_a),
    .read_data             (rx_ram_a_read_data_q),
    .fail                  (rx_fail_a)
  );

  bist_collar #(
    .WIDTH (32)
  ) u_rx_fifo_collar_b (
    .clock                 (core_clock),
    .reset_n               (rx_fifo_reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write_b),
    .bist_read             (bist_read_b),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (mbist_inject[0]),
    .macro_bist_enable     (rx_bist_enable_b),
    .macro_bist_write      (rx_bist_write_b),
    .macro_bist_read       (rx_bist_read_b),
    .macro_bist_address    (rx_bist_address_b),
    .macro_bist_write_data (rx_bist_data_b),
    .read_data             (rx_ram_b_read_data_q),
    .fail                  (rx_fail_b)
  );

  rx_fifo_control u_rx_fifo_control (
    .clock              (core_clock),
    .reset_n            (rx_fifo_reset_n),
    .scan_en            (pin_scan_en),
    .hold_request       (rx_hold_request),
    .hold               (rx_hold),
    .force_reset        (rx_force_reset),
    .in_reset           (rx_in_reset),
    .credits_ready      (credits_ready),
    .locked             (rx_locked),
    .link_in_reset      (rx_link_in_reset),
    .link_locked        (rx_link_locked),
    .write_pointer_gray (rx_write_pointer_gray),
    .commit_count_gray  (rx_commit_count_gray),
    .discard_count_gray (rx_discard_count_gray),
    .overrun_count_gray (rx_overrun_count_gray),
    .cycle_count_gray   (rx_cycle_count_gray),
    .read_pointer_gray  (rx_read_pointer_gray),
    .credit_count_gray  (ingress_credit_gray),
    .ram_read_enable    (rx_ram_read_enable),
    .ram_address        (rx_ram_read_address),
    .ram_read_data      (rx_ram_b_read_data),
    .ram_read_data_q    (rx_ram_b_read_data_q),
    .stream_valid       (stream_rx_valid),
    .stream_first       (stream_rx_first),
    .stream_beat        (stream_rx_beat),
    .stream_arrival     (stream_rx_arrival),
    .stream_stale       (stream_rx_stale),
    .stream_ready       (stream_rx_ready),
    .time_now           (time_now),
    .stale_limit        (stale_limit),
    .commit_delta       (rx_message_delta),
    .discard_delta      (rx_discard_delta)
  );

  // ==========================================================================
  // Egress: TX FIFO write side, TX FIFO and link_tx
  // ==========================================================================
  logic        tx_reset;
  logic        tx_hold_request;
  logic        tx_hold;
  logic        tx_in_reset;
  logic        tx_link_in_reset;
  logic [7:0]  tx_write_pointer_gray;
  logic [7:0]  tx_read_pointer_gray;
  logic [31:0] tx_cycle_count_gray;
  logic [2:0]  tx_sent_count_gray;
  logic [2:0]  tx_message_delta;

  logic        tx_ram_write_enable;
  logic [7:0]  tx_ram_write_address;
  logic [31:0] tx_ram_write_data;
  logic [31:0] tx_ram_a_read_data;
  logic [31:0] tx_ram_a_read_data_q;
  logic        tx_ram_read_enable;
  logic [7:0]  tx_ram_read_address;
  logic [31:0] tx_ram_b_read_data;
  logic [31:0] tx_ram_b_read_data_q;

  logic        tx_bist_enable_a;
  logic        tx_bist_write_a;
  logic        tx_bist_read_a;
  logic [7:0]  tx_bist_address_a;
  logic [31:0] tx_bist_data_a;
  logic        tx_fail_a;
  logic        tx_bist_enable_b;
  logic        tx_bist_write_b;
  logic        tx_bist_read_b;
  logic [7:0]  tx_bist_address_b;
  logic [31:0] tx_bist_data_b;
  logic        tx_fail_b;

  logic        stream_tx_valid;
  logic        stream_tx_ready;
  logic        stream_tx_first;
  logic [15:0] stream_tx_beat;
  logic [15:0] tx_data_launch;

  assign tx_hold_request = tx_reset || mbist_busy;

  tx_fifo_control u_tx_fifo_control (
    .clock              (core_clock),
    .reset_n            (tx_fifo_reset_n),
    .scan_en            (pin_scan_en),
    .hold_request       (tx_hold_request),
    .hold               (tx_hold),
    .force_reset        (tx_force_reset),
    .in_reset           (tx_in_reset),
    .link_in_reset      (tx_link_in_reset),
    .read_pointer_gray  (tx_read_pointer_gray),
    .cycle_count_gray   (tx_cycle_count_gray),
    .sent_count_gray    (tx_sent_count_gray),
    .write_pointer_gray (tx_write_pointer_gray),
    .ram_write_enable   (tx_ram_write_enable),
    .ram_address        (tx_ram_write_address),
    .ram_write_data     (tx_ram_write_data),
    .ram_read_data      (tx_ram_a_read_data),
    .ram_read_data_q    (tx_ram_a_read_data_q),
    .stream_valid       (stream_tx_valid),
    .stream_first       (stream_tx_first),
    .stream_beat        (stream_tx_beat),
    .stream_ready       (stream_tx_ready),
    .sent_delta         (tx_message_delta)
  );

  sram_2p_256x32 u_tx_fifo_ram (
    .a_clock           (core_clock),
    .a_write_enable    (tx_ram_write_enable),
    .a_read_enable     (1'b0),
    .a_address         (tx_ram_write_address),
    .a_write_data      (tx_ram_write_data),
    .a_read_data       (tx_ram_a_read_data),
    .a_bist_enable     (tx_bist_enable_a),
    .a_bist_write      (tx_bist_write_a),
    .a_bist_read       (tx_bist_read_a),
    .a_bist_address    (tx_bist_address_a),
    .a_bist_write_data (tx_bist_data_a),
    .b_clock           (tx_memory_clock),
    .b_write_enable    (1'b0),
    .b_read_enable     (tx_ram_read_enable),
    .b_address         (tx_ram_read_address),
    .b_write_data      (32'd0),
    .b_read_data       (tx_ram_b_read_data),
    .b_bist_enable     (tx_bist_enable_b),
    .b_bist_write      (tx_bist_write_b),
    .b_bist_read       (tx_bist_read_b),
    .b_bist_address    (tx_bist_address_b),
    .b_bist_write_data (tx_bist_data_b)
  );

  bist_collar #(
    .WIDTH (32)
  ) u_tx_fifo_collar_a (
    .clock                 (core_clock),
    .reset_n               (tx_fifo_reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write_a),
    .bist_read             (bist_read_a),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (mbist_inject[1]),
    .macro_bist_enable     (tx_bist_enable_a),
    .macro_bist_write      (tx_bist_write_a),
    .macro_bist_read       (tx_bist_read_a),
    .macro_bist_address    (tx_bist_address_a),
    .macro_bist_write_data (tx_bist_data_a),
    .read_data             (tx_ram_a_read_data_q),
    .fail                  (tx_fail_a)
  );

  bist_collar #(
    .WIDTH (32)
  ) u_tx_fifo_collar_b (
    .clock                 (core_clock),
    .reset_n               (tx_fifo_reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write_b),
    .bist_read             (bist_read_b),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (mbist_inject[1]),
    .macro_bist_enable     (tx_bist_enable_b),
    .macro_bist_write      (tx_bist_write_b),
    .macro_bist_read       (tx_bist_read_b),
    .macro_bist_address    (tx_bist_address_b),
    .macro_bist_write_data (tx_bist_data_b),
    .read_data             (tx_ram_b_read_data_q),
    .fail                  (tx_fail_b)
  );

  link_tx u_link_tx (
    .tx_clock            (tx_clock),
    .memory_clock        (tx_memory_clock),
    .reset_n             (tx_reset_n),
    .port_reset_n        (tx_port_reset_n),
    .scan_en             (pin_scan_en),
    .tx_data             (tx_data_launch),
    .tx_valid            (pin_tx_valid),
    .tx_credit           (pin_tx_credit),
    .hold                (tx_hold),
    .link_selected       (tx_link_selected),
    .port_in_reset       (tx_link_in_reset),
    .ram_read_enable     (tx_ram_read_enable),
    .ram_address         (tx_ram_read_address),
    .ram_read_data       (tx_ram_b_read_data),
    .ram_read_data_q     (tx_ram_b_read_data_q),
    .write_pointer_gray  (tx_write_pointer_gray),
    .read_pointer_gray   (tx_read_pointer_gray),
    .egress_credit_gray  (egress_credit_gray),
    .ingress_credit_gray (ingress_credit_gray),
    .cycle_count_gray    (tx_cycle_count_gray),
    .sent_count_gray     (tx_sent_count_gray)
  );

  // forwarded clock leaves through the same pad type as the data
  assign pin_tx_clk_out = tx_clock;

  // ==========================================================================
  // SPI and registers
  // ==========================================================================
  logic        request_valid;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_write_data;
  logic        response_valid;
  logic [15:0] response_data;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic        forwarding_reg_write;
  logic        forwarding_reg_read;
  logic        forwarding_reg_ready;
  logic [15:0] forwarding_reg_read_data;
  logic        timekeeping_reg_write;
  logic        timekeeping_reg_read;
  logic        timekeeping_reg_ready;
  logic [15:0] timekeeping_reg_read_data;
  logic        timekeeping_irq;

  spi_slave u_spi_slave (
    .spi_clock          (spi_clock),
    .spi_reset_n        (spi_reset_n),
    .frame_reset_n      (spi_frame_reset_n),
    .spi_mosi           (pin_spi_mosi),
    .spi_miso           (pin_spi_miso),
    .scan_en            (pin_scan_en),
    .clock              (core_clock),
    .reset_n            (spi_core_reset_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_data      (response_data)
  );

  register_bank u_register_bank (
    .clock                 (core_clock),
    .reset_n               (registers_reset_n),
    .scan_en               (pin_scan_en),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .forwarding_write      (forwarding_reg_write),
    .forwarding_read       (forwarding_reg_read),
    .forwarding_ready      (forwarding_reg_ready),
    .forwarding_read_data  (forwarding_reg_read_data),
    .timekeeping_write     (timekeeping_reg_write),
    .timekeeping_read      (timekeeping_reg_read),
    .timekeeping_ready     (timekeeping_reg_ready),
    .timekeeping_read_data (timekeeping_reg_read_data),
    .rx_reset              (rx_reset),
    .tx_reset              (tx_reset),
    .mbist_start           (mbist_start),
    .mbist_inject          (mbist_inject),
    .stale_limit           (stale_limit),
    .rx_in_reset           (rx_in_reset),
    .tx_in_reset           (tx_in_reset),
    .credits_ready         (credits_ready),
    .rx_locked             (rx_locked),
    .mbist_fail            (mbist_fail),
    .mbist_done            (mbist_done),
    .mbist_busy            (mbist_busy),
    .mbist_refused         (mbist_refused),
    .mbist_cycles          (mbist_cycles),
    .mbist_done_event      (mbist_done_event),
    .mbist_fail_event      (mbist_fail_event),
    .mbist_refused_event   (mbist_refused_event),
    .rx_message_delta      (rx_message_delta),
    .rx_discard_delta      (rx_discard_delta),
    .tx_message_delta      (tx_message_delta),
    .timekeeping_irq       (timekeeping_irq),
    .irq                   (pin_irq)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================
  logic [3:0] forwarding_bist_fail;
  logic       timekeeping_bist_fail;

  assign mbist_fail = {timekeeping_bist_fail, forwarding_bist_fail, tx_fail_a || tx_fail_b,
                       rx_fail_a || rx_fail_b};

  mbist_controller u_mbist_controller (
    .clock            (core_clock),
    .reset_n          (mbist_reset_n),
    .start_request    (mbist_start),
    .rx_in_reset      (rx_in_reset),
    .tx_in_reset      (tx_in_reset),
    .clock_select     (memory_clock_select),
    .rx_core_selected (rx_core_selected),
    .tx_core_selected (tx_core_selected),
    .fail             (mbist_fail),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .refused          (mbist_refused),
    .cycles           (mbist_cycles),
    .done_event       (mbist_done_event),
    .fail_event       (mbist_fail_event),
    .refused_event    (mbist_refused_event),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_port_b      (bist_port_b)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic        stream_middle_valid;
  logic        stream_middle_ready;
  logic        stream_middle_first;
  logic [15:0] stream_middle_beat;
  logic [63:0] stream_middle_arrival;
  logic        stream_middle_stale;
  logic [7:0]  forwarding_scan_in;
  logic [7:0]  forwarding_scan_out;
  logic [7:0]  timekeeping_scan_out;

  // Each chain enters forwarding from rx_data and leaves timekeeping towards
  // tx_data. The flow stitches the top's own flops after timekeeping.
  assign forwarding_scan_in = pin_rx_data[7:0];

  forwarding u_forwarding (
    .clk_core       (core_clock),
    .rst_n          (forwarding_reset_n),
    .in_valid       (stream_rx_valid),
    .in_ready       (stream_rx_ready),
    .in_first       (stream_rx_first),
    .in_beat        (stream_rx_beat),
    .in_arrival     (stream_rx_arrival),
    .in_stale       (stream_rx_stale),
    .out_valid      (stream_middle_valid),
    .out_ready      (stream_middle_ready),
    .out_first      (stream_middle_first),
    .out_beat       (stream_middle_beat),
    .out_arrival    (stream_middle_arrival),
    .out_stale      (stream_middle_stale),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_write      (forwarding_reg_write),
    .reg_read       (forwarding_reg_read),
    .reg_read_data  (forwarding_reg_read_data),
    .reg_ready      (forwarding_reg_ready),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_inject    (mbist_inject[5:2]),
    .bist_fail      (forwarding_bist_fail),
    .scan_in        (forwarding_scan_in),
    .scan_out       (forwarding_scan_out),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode)
  );

  timekeeping u_timekeeping (
    .clk_core       (core_clock),
    .rst_n          (timekeeping_reset_n),
    .in_valid       (stream_middle_valid),
    .in_ready       (stream_middle_ready),
    .in_first       (stream_middle_first),
    .in_beat        (stream_middle_beat),
    .in_arrival     (stream_middle_arrival),
    .in_stale       (stream_middle_stale),
    .out_valid      (stream_tx_valid),
    .out_ready      (stream_tx_ready),
    .out_first      (stream_tx_first),
    .out_beat       (stream_tx_beat),
    .time_now       (time_now),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_write      (timekeeping_reg_write),
    .reg_read       (timekeeping_reg_read),
    .reg_read_data  (timekeeping_reg_read_data),
    .reg_ready      (timekeeping_reg_ready),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_inject    (mbist_inject[6]),
    .bist_fail      (timekeeping_bist_fail),
    .pps            (pin_pps),
    .holdover       (pin_holdover),
    .irq            (timekeeping_irq),
    .scan_in        (forwarding_scan_out),
    .scan_out       (timekeeping_scan_out),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================
  assign pin_tx_data[15:8] = tx_data_launch[15:8];
  assign pin_tx_data[7:0]  = pin_scan_en ? timekeeping_scan_out : tx_data_launch[7:0];

endmodule
