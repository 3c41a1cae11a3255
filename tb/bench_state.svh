// ============================================================================
// bench_state.svh: bench state, types and constants
// ============================================================================

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name   = "workload";
  real         core_period = 7.518;
  int unsigned seed        = 1;
  int unsigned rng_state   = 32'h1234_5678;
  int          error_count = 0;
  string       first_error = "";
  real         watchdog_ns = 0.0;
  bit          finishing   = 1'b0;
  bit          trace       = 1'b0;

  // ==========================================================================
  // Messages
  // ==========================================================================

  typedef logic [5:0][15:0] message_t;

  localparam logic [7:0] TYPE_TIME     = 8'h01;
  localparam logic [7:0] TYPE_ANNOUNCE = 8'h02;
  localparam logic [7:0] TYPE_PROBE    = 8'h03;
  localparam logic [7:0] TYPE_RESPONSE = 8'h04;
  localparam logic [7:0] TYPE_DATA     = 8'h5A;

  // ==========================================================================
  // Clock sources
  // ==========================================================================

  real rx_period          = 10.0;
  real tx_period          = 10.0;
  real spi_period         = 40.0;
  real rx_start           = 1.3;
  real tx_start           = 3.7;
  real core_start         = 0.4;
  bit  rx_clock_on        = 1'b1;
  bit  tx_clock_on        = 1'b1;
  bit  clocks_configured  = 1'b0;

  // ==========================================================================
  // Chip time model
  // ==========================================================================

  // The model counts the chip's increments on every clk_core edge in units of 2^-32 ns. Its
  // offset to the chip's time is unknown until a PPS edge calibrates it.
  localparam logic [39:0] NOMINAL_INCREMENT = 40'h7_84CF_E134;

  logic [95:0] model_rel          = '0;
  logic [39:0] nominal_increment  = NOMINAL_INCREMENT;
  logic [39:0] model_increment    = NOMINAL_INCREMENT;
  real         ring_time [0:2047];
  logic [95:0] ring_rel  [0:2047];
  int          ring_head          = 0;
  logic [95:0] calibration        = '0;
  bit          calibrated         = 1'b0;
  real         calibration_spread = 0.0;

  // ==========================================================================
  // SPI master
  // ==========================================================================

  real spi_cs_high_since = -1000.0;
  real spi_edge_time [1:32];
  bit  spi_random_phase  = 1'b0;

  // One process drives the pins, so the frame code is generated once however many
  // register accesses the runs make.
  bit          spi_request       = 1'b0;
  bit          spi_request_write = 1'b0;
  logic [6:0]  spi_request_address = 7'd0;
  logic [15:0] spi_request_data  = 16'h0000;
  int          spi_request_edges = 32;
  logic [15:0] spi_result        = 16'h0000;

  // ==========================================================================
  // Configuration shadow
  // ==========================================================================

  bit          cfg_drop_enable   = 1'b1;
  bit          cfg_log_enable    = 1'b1;
  logic [15:0] cfg_probe_enable  = 16'h0000;
  logic [7:0]  cfg_probe_channel = 8'hFF;
  logic [15:0] cfg_time_dest     = 16'h0000;
  logic [3:0]  cfg_link_select   = 4'd0;
  int          cfg_asymmetry [0:15];
  logic [15:0] cfg_stale_limit   = 16'h0400;
  int          cfg_probe_interval = 256;

  // one-way delay that the chip uses per link, from LINK_DELAY once read back
  int          chip_delay [0:15];
  bit          chip_delay_known [0:15];

  // ==========================================================================
  // Ingress items
  // ==========================================================================

  typedef struct {
    message_t beats;
    bit       bad_crc;
    bit       raw;
    int       gap;
    int       beat_gap;
    real      not_before;
    bit       auto_time;
    real      auto_offset;
    bit       gm_time;
    int       gm_delay;
    bit       expect_stale;
    bit       expect_discard;
    bit       skip_payload;
    int       id;
  } ingress_item_t;

  ingress_item_t sent_items [int];
  bit            hand_verdict [int];
  ingress_item_t send_q [$];
  ingress_item_t response_q [$];
  int            item_count = 0;

  // ==========================================================================
  // Models and counters
  // ==========================================================================

  bit          window_valid [0:255][0:1];
  logic [10:0] window_head  [0:255][0:1];
  logic [51:0] window_seen  [0:255][0:1];

  int model_rx_messages    = 0;
  int model_rx_discards    = 0;
  int model_dedup_messages = 0;
  int model_accepted       = 0;
  int model_dropped        = 0;
  int model_uncertain      = 0;
  int model_stale          = 0;
  int model_sample_discards = 0;

  message_t    log_beats [0:255];
  message_t    log_previous [0:255];
  logic [95:0] log_rel   [0:255];
  int          log_index_of [int];
  int          model_log_index = 0;
  int          model_log_count = 0;

  // true round trips per link, from pin times
  real link_samples [0:15][$];

  // commits of TIME and ANNOUNCE messages, for the timekeeping checks
  typedef struct {
    int          id;
    message_t    beats;
    real         t_arrival;
    logic [95:0] rel_arrival;
    int          credit_number;
  } commit_t;
  commit_t time_commits [$];
  commit_t announce_commits [$];

  // ==========================================================================
  // Port reset windows
  // ==========================================================================

  localparam int CLASS_NORMAL   = 0;
  localparam int CLASS_OPTIONAL = 1;
  localparam int CLASS_ABSENT   = 2;

  typedef struct {
    real t_from;
    real t_to;
    int  kind;
  } window_t;
  window_t windows [$];

  // ==========================================================================
  // Expected egress stream
  // ==========================================================================

  typedef struct {
    message_t    beats;
    bit          time_copy;
    bit          residence_added;
    bit          optional;
    int          group;
    int          id;
    logic [95:0] rel_arrival;
    real         corrected_origin;
    real         payload_tolerance;
    bit          check_payload;
  } expected_t;

  expected_t expected_q [$];
  int        group_count = 0;
  real       egress_launch_time = 0.0;
  real       last_copy_launch_time = 0.0;

  // ==========================================================================
  // Link delay model
  // ==========================================================================

  typedef struct {
    int          link;
    logic [47:0] departure;
    real         t_launch;
    logic [95:0] rel_launch;
  } probe_t;
  probe_t probes_sent [$];

  // ==========================================================================
  // Egress matching
  // ==========================================================================

  bit          probe_order_check = 1'b0;
  int          last_probe_link   = -1;
  int          last_probe_seq    = -1;
  real         last_probe_time   = 0.0;
  bit          probe_spacing_check = 1'b0;
  int          probes_seen [0:15];
  logic [15:0] probe_links_allowed = 16'h0000;
  bit          responder_on [0:15];
  real         responder_delay [0:15];
  int          responder_turnaround [0:15];
  logic [7:0]  responder_channel = 8'hD0;
  logic [10:0] responder_sequence = 11'd0;
  real         probe_launch_error_max = 0.0;

  // ==========================================================================
  // Link state
  // ==========================================================================

  bit  bench_armed              = 1'b0;
  int  ingress_credits          = 0;
  int  ingress_credit_limit     = 36;
  int  ingress_credits_returned = 0;
  int  credit_watch_number      = -1;
  real credit_watch_time        = -1.0;
  bit  ingress_pause            = 1'b0;
  bit  sender_busy              = 1'b0;
  real rx_drive_delay           = 2.0;
  int  sender_beat              = 0;

  int  egress_given             = 0;
  int  egress_received          = 0;
  int  egress_credit_pending    = 0;
  int  egress_withheld          = 0;
  bit  egress_hold              = 1'b0;
  int  egress_buffer            = 16;
  int  tx_messages_seen         = 0;
  bit  egress_busy              = 1'b0;
  bit  egress_silent_check      = 1'b0;

  real gm_base_ns               = 0.0;
  real gm_base_t                = 0.0;

  // ==========================================================================
  // Framing model
  // ==========================================================================

  logic [15:0] frame_data [0:6];
  real         frame_time [0:6];
  logic [95:0] frame_rel  [0:6];
  int          frame_id   [0:6];
  int          frame_beat [0:6];
  int          frame_fill    = 0;
  int          frame_count   = 0;
  bit          frame_locked  = 1'b1;
  int          frame_bad_run = 0;
  longint      frame_index   = 0;
  longint      frame_good [$];
  longint      hunt_beats    = 0;

  // ==========================================================================
  // Board outputs
  // ==========================================================================

  real pps_rise_time      = -1.0;
  real pps_fall_time      = -1.0;
  int  pps_rises          = 0;
  real holdover_rise_time = -1.0;
  real irq_rise_time      = -1.0;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] REG_ID                = 7'h00;
  localparam logic [6:0] REG_CONTROL           = 7'h01;
  localparam logic [6:0] REG_STATUS            = 7'h02;
  localparam logic [6:0] REG_MBIST_STATUS      = 7'h03;
  localparam logic [6:0] REG_MBIST_CYCLES      = 7'h04;
  localparam logic [6:0] REG_MBIST_INJECT      = 7'h05;
  localparam logic [6:0] REG_IRQ_STATUS        = 7'h06;
  localparam logic [6:0] REG_IRQ_ENABLE        = 7'h07;
  localparam logic [6:0] REG_RX_MESSAGES       = 7'h08;
  localparam logic [6:0] REG_RX_DISCARDS       = 7'h09;
  localparam logic [6:0] REG_TX_MESSAGES       = 7'h0A;
  localparam logic [6:0] REG_STALE_LIMIT       = 7'h0B;

  localparam logic [6:0] REG_DEDUP_CONTROL     = 7'h20;
  localparam logic [6:0] REG_ACCEPTED          = 7'h21;
  localparam logic [6:0] REG_DROPPED           = 7'h22;
  localparam logic [6:0] REG_DEDUP_MESSAGES    = 7'h23;
  localparam logic [6:0] REG_DEDUP_MESSAGES_H  = 7'h24;
  localparam logic [6:0] REG_DEDUP_CYCLES      = 7'h25;
  localparam logic [6:0] REG_DEDUP_CYCLES_H    = 7'h26;
  localparam logic [6:0] REG_LOG_WRITE_INDEX   = 7'h28;
  localparam logic [6:0] REG_LOG_COUNT         = 7'h29;
  localparam logic [6:0] REG_LOG_SELECT        = 7'h2A;
  localparam logic [6:0] REG_LOG_DATA0         = 7'h30;

  localparam logic [6:0] REG_TK_CONTROL        = 7'h40;
  localparam logic [6:0] REG_TK_STATUS         = 7'h41;
  localparam logic [6:0] REG_TK_IRQ_STATUS     = 7'h42;
  localparam logic [6:0] REG_TK_IRQ_ENABLE     = 7'h43;
  localparam logic [6:0] REG_TIME0             = 7'h44;
  localparam logic [6:0] REG_TIME_SET0         = 7'h48;
  localparam logic [6:0] REG_NOMINAL_INC0      = 7'h4C;
  localparam logic [6:0] REG_SERVO_KP          = 7'h4F;
  localparam logic [6:0] REG_SERVO_KI          = 7'h50;
  localparam logic [6:0] REG_STEP_THRESHOLD    = 7'h51;
  localparam logic [6:0] REG_HOLDOVER_TIMEOUT  = 7'h52;
  localparam logic [6:0] REG_ANNOUNCE_TIMEOUT  = 7'h53;
  localparam logic [6:0] REG_PROBE_ENABLE      = 7'h54;
  localparam logic [6:0] REG_PROBE_INTERVAL    = 7'h55;
  localparam logic [6:0] REG_PROBE_CHANNEL     = 7'h56;
  localparam logic [6:0] REG_TIME_DESTINATIONS = 7'h57;
  localparam logic [6:0] REG_LINK_SELECT       = 7'h58;
  localparam logic [6:0] REG_LINK_DELAY        = 7'h59;
  localparam logic [6:0] REG_LINK_DELAY_H      = 7'h5A;
  localparam logic [6:0] REG_LINK_ASYMMETRY    = 7'h5B;
  localparam logic [6:0] REG_LINK_SAMPLES      = 7'h5C;
  localparam logic [6:0] REG_GM_IDENTITY       = 7'h5D;
  localparam logic [6:0] REG_GM_IDENTITY_H     = 7'h5E;
  localparam logic [6:0] REG_GM_STATUS         = 7'h5F;
  localparam logic [6:0] REG_OFFSET            = 7'h60;
  localparam logic [6:0] REG_OFFSET_H          = 7'h61;
  localparam logic [6:0] REG_STALE_COUNT       = 7'h62;
  localparam logic [6:0] REG_PPS_WIDTH         = 7'h63;
  localparam logic [6:0] REG_SAMPLE_DISCARDS   = 7'h64;
  localparam logic [6:0] REG_ANNOUNCE_DROPS    = 7'h65;

  localparam logic [7:0] CHANNEL_TIME     = 8'h01;
  localparam logic [7:0] CHANNEL_ANNOUNCE = 8'h02;
  localparam logic [7:0] CHANNEL_BALANCE  = 8'hC0;

  bit         servo_on = 1'b0;
  logic [6:0] unused_addresses [0:4] = '{7'h0C, 7'h1F, 7'h27, 7'h3F, 7'h7F};

  // ==========================================================================
  // Traffic
  // ==========================================================================

  logic [10:0] next_seq [0:255];

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  bit background_on = 1'b0;

  // ==========================================================================
  // Timekeeping runs
  // ==========================================================================

  // Messages queued ahead of a TIME message that must wait in the RX FIFO. The router's 16
  // egress credits and the 42 messages of the TX FIFO take the first 58, so the TIME message
  // lies about 17 deep in the RX FIFO of 36.
  localparam int BACKLOG_FILLERS = 75;

  // grandmaster table depth, Design Specification section 12
  localparam int CANDIDATES     = 4;
  localparam int BEST_CANDIDATE = 2 * CANDIDATES;

  bit  keep_announcing [0:3];
  bit  announce_keeper_on = 1'b0;

  // servo model of the specification, fed with the chip's own offset samples
  longint servo_integral = 0;
  longint servo_correction = 0;
  longint servo_average = 0;
  int     servo_kp = 0;
  int     servo_ki = 0;
  bit     servo_in_holdover = 1'b1;

  // ==========================================================================
  // Interface figures
  // ==========================================================================

  // interface bounds
  localparam real STAMP_TOLERANCE = 25.0;
  localparam real COPY_TOLERANCE  = 50.0;
  localparam int  RELEASE_CYCLES  = 4;
  localparam real READ_LEAD       = 200.0;

  // messages dropped after a sequence jump of 1,024 behind a full window
  localparam int  JUMP_DROPS      = 1025;

  // stamp errors against the chip time at the pin edge, once the model is exact
  bit  stamp_measure        = 1'b0;
  real arrival_error_low    = 0.0;
  real arrival_error_high   = 0.0;
  int  arrival_samples      = 0;
  real departure_error_low  = 0.0;
  real departure_error_high = 0.0;
  int  departure_samples    = 0;
  real copy_error_low       = 0.0;
  real copy_error_high      = 0.0;
  int  copy_samples         = 0;
  real read_lead_low        = 0.0;
  real read_lead_high       = 0.0;
  int  read_lead_samples    = 0;

  // sampling edge of beat 0 per ingress item
  real beat0_time_of [int];

  // ==========================================================================
  // Memory test runs
  // ==========================================================================

  // The sweep's first start sees rx_clk return 65 ns before its last SPI edge. A start is
  // accepted from a lead of about 30 ns.
  localparam real START_LEAD_FIRST = 65.0;
  localparam int  START_TRIES      = 16;

  // A stuck read data bit is planted only by the fault bench (helsingor_fault_tb.sv), which
  // forces the memory asked for and writes back where it put the fault.
  int    fault_request = -1;
  int    fault_planted = -1;
  string fault_pin     = "";
  int    fault_bit     = 0;
  bit    fault_value   = 1'b0;

  string memory_names [0:6] = '{"RX FIFO", "TX FIFO", "window nominal", "window redundant",
                                "log low", "log high", "delay samples"};
