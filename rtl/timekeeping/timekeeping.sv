// ============================================================================
// timekeeping.sv: link delay, stamping, grandmaster and servo partition
// ============================================================================

module timekeeping #(
  parameter int CANDIDATES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,

  // message stream from forwarding
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [15:0] in_beat,
  input  logic [63:0] in_arrival,
  input  logic        in_stale,

  // message stream to the TX FIFO side
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [15:0] out_beat,

  // current time to the top
  output logic [63:0] time_now,

  // register bus
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [15:0] reg_read_data,
  output logic        reg_ready,

  // memory test command bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  input  logic        bist_inject,
  output logic        bist_fail,

  // board outputs
  output logic        pps,
  output logic        holdover,
  output logic        irq,

  // scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int          TIME_NOW_LATENCY = 1;
  localparam logic [39:0] RESET_INCREMENT  = 40'h07_84CF_E134;
  localparam int          TICK_CYCLES      = 128;

  if (CANDIDATES < 4 || CANDIDATES > 12) begin : g_candidates_check
    $error("timekeeping: CANDIDATES must lie from 4 to 12");
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        in_valid_q;
  logic        in_first_q;
  logic [15:0] in_beat_q;
  logic [63:0] in_arrival_q;
  logic        in_stale_q;
  logic        out_ready_q;
  logic [6:0]  reg_address_q;
  logic [15:0] reg_write_data_q;
  logic        reg_write_q;
  logic        reg_read_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q       <= 1'b0;
      in_first_q       <= 1'b0;
      in_beat_q        <= '0;
      in_stale_q       <= 1'b0;
      out_ready_q      <= 1'b0;
      reg_address_q    <= '0;
      reg_write_data_q <= '0;
      reg_write_q      <= 1'b0;
      reg_read_q       <= 1'b0;
    end else begin
      in_valid_q       <= in_valid;
      in_first_q       <= in_first;
      in_beat_q        <= in_beat;
      in_stale_q       <= in_stale;
      out_ready_q      <= out_ready;
      reg_address_q    <= reg_address;
      reg_write_data_q <= reg_write_data;
      reg_write_q      <= reg_write;
      reg_read_q       <= reg_read;
    end
  end

  timekeeping_gated_register #(.WIDTH(64)) u_in_arrival (
    .clock       (clk_core),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .load        (in_valid),
    .data_in     (in_arrival),
    .data_out    (in_arrival_q)
  );

  // memory test command bus
  logic       bist_enable_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_address_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_clear_q;
  logic       bist_inject_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q  <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_read_q    <= 1'b0;
      bist_address_q <= '0;
      bist_data_q    <= 1'b0;
      bist_check_q   <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_inject_q  <= 1'b0;
    end else begin
      bist_enable_q  <= bist_enable;
      bist_write_q   <= bist_write;
      bist_read_q    <= bist_read;
      bist_address_q <= bist_address;
      bist_data_q    <= bist_data;
      bist_check_q   <= bist_check;
      bist_clear_q   <= bist_clear;
      bist_inject_q  <= bist_inject;
    end
  end

  // ==========================================================================
  // Tick
  // ==========================================================================

  logic [$clog2(TICK_CYCLES)-1:0] tick_count;
  logic                           tick;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      tick       <= (tick_count == '1);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        servo_enable;
  logic        time_load;
  logic [63:0] time_set;
  logic [39:0] nominal_increment;
  logic [15:0] gain_proportional;
  logic [15:0] gain_integral;
  logic [15:0] step_threshold;
  logic [15:0] holdover_timeout;
  logic [15:0] announce_timeout;
  logic [15:0] probe_enable;
  logic [15:0] probe_interval;
  logic [7:0]  probe_channel;
  logic [15:0] time_destinations;
  logic [15:0] pps_width;
  logic [3:0]  link_select;
  logic        asymmetry_write;
  logic [15:0] asymmetry_value;
  logic        register_lookup_request;
  logic        register_lookup_done;
  logic        stamp_lookup_request;
  logic [3:0]  stamp_lookup_link;
  logic        stamp_lookup_done;
  logic [32:0] lookup_delay;
  logic [15:0] lookup_asymmetry;
  logic [4:0]  lookup_samples;
  logic [63:0] time_ns;
  logic [31:0] time_fraction;
  logic [31:0] offset;
  logic        pps_internal;
  logic        holdover_internal;
  logic        gm_valid;
  logic [31:0] gm_identity;
  logic [3:0]  gm_link;
  logic        gm_change;
  logic        stale_drop;
  logic        sample_discard;
  logic        announce_drop;

  timekeeping_registers u_registers (
    .clock             (clk_core),
    .reset_n           (rst_n),
    .test_enable       (scan_en),
    .reg_address       (reg_address_q),
    .reg_write_data    (reg_write_data_q),
    .reg_write         (reg_write_q),
    .reg_read          (reg_read_q),
    .reg_read_data     (reg_read_data),
    .reg_ready         (reg_ready),
    .servo_enable      (servo_enable),
    .time_load         (time_load),
    .time_set          (time_set),
    .nominal_increment (nominal_increment),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .step_threshold    (step_threshold),
    .holdover_timeout  (holdover_timeout),
    .announce_timeout  (announce_timeout),
    .probe_enable      (probe_enable),
    .probe_interval    (probe_interval),
    .probe_channel     (probe_channel),
    .time_destinations (time_destinations),
    .pps_width         (pps_width),
    .link_select       (link_select),
    .asymmetry_write   (asymmetry_write),
    .asymmetry_value   (asymmetry_value),
    .lookup_request    (register_lookup_request),
    .lookup_done       (register_lookup_done),
    .lookup_delay      (lookup_delay[31:0]),
    .lookup_asymmetry  (lookup_asymmetry),
    .lookup_samples    (lookup_samples),
    .time_ns           (time_ns),
    .holdover          (holdover_internal),
    .pps               (pps_internal),
    .gm_valid          (gm_valid),
    .gm_identity       (gm_identity),
    .gm_link           (gm_link),
    .offset            (offset),
    .gm_change         (gm_change),
    .stale_drop        (stale_drop),
    .sample_discard    (sample_discard),
    .announce_drop     (announce_drop),
    .irq               (irq)
  );

  // ==========================================================================
  // Stamping
  // ==========================================================================

  logic        announce_valid;
  logic [31:0] announce_identity;
  logic [7:0]  announce_accuracy;
  logic [7:0]  announce_class;
  logic [7:0]  announce_priority;
  logic [3:0]  announce_link;
  logic        sample_valid;
  logic [3:0]  sample_link;
  logic [31:0] sample_round_trip;
  logic        offset_valid;
  logic [63:0] offset_sample;
  logic        probe_request;
  logic [3:0]  probe_link;
  logic [10:0] probe_sequence;
  logic        probe_taken;

  stamping u_stamping (
    .clock             (clk_core),
    .reset_n           (rst_n),
    .test_enable       (scan_en),
    .in_valid          (in_valid_q),
    .in_first          (in_first_q),
    .in_beat           (in_beat_q),
    .in_arrival        (in_arrival_q),
    .in_stale          (in_stale_q),
    .in_ready          (in_ready),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_beat          (out_beat),
    .out_ready         (out_ready_q),
    .time_destinations (time_destinations),
    .probe_channel     (probe_channel),
    .nominal_increment (nominal_increment),
    .gm_valid          (gm_valid),
    .gm_link           (gm_link),
    .lookup_request    (stamp_lookup_request),
    .lookup_link       (stamp_lookup_link),
    .lookup_done       (stamp_lookup_done),
    .lookup_delay      (lookup_delay),
    .announce_valid    (announce_valid),
    .announce_identity (announce_identity),
    .announce_accuracy (announce_accuracy),
    .announce_class    (announce_class),
    .announce_priority (announce_priority),
    .announce_link     (announce_link),
    .sample_valid      (sample_valid),
    .sample_link       (sample_link),
    .sample_round_trip (sample_round_trip),
    .sample_discard    (sample_discard),
    .offset_valid      (offset_valid),
    .offset            (offset_sample),
    .stale_drop        (stale_drop),
    .time_ns           (time_ns),
    .time_fraction     (time_fraction),
    .probe_request     (probe_request),
    .probe_link        (probe_link),
    .probe_sequence    (probe_sequence),
    .probe_taken       (probe_taken)
  );

  // ==========================================================================
  // Grandmaster selection
  // ==========================================================================

  gm_select #(.CANDIDATES(CANDIDATES)) u_gm_select (
    .clock             (clk_core),
    .reset_n           (rst_n),
    .test_enable       (scan_en),
    .tick              (tick),
    .announce_timeout  (announce_timeout),
    .announce_valid    (announce_valid),
    .announce_identity (announce_identity),
    .announce_accuracy (announce_accuracy),
    .announce_class    (announce_class),
    .announce_priority (announce_priority),
    .announce_link     (announce_link),
    .announce_drop     (announce_drop),
    .gm_valid          (gm_valid),
    .gm_identity       (gm_identity),
    .gm_link           (gm_link),
    .gm_change         (gm_change)
  );

  // ==========================================================================
  // Link delay
  // ==========================================================================

  link_delay u_link_delay (
    .clock                   (clk_core),
    .reset_n                 (rst_n),
    .test_enable             (scan_en),
    .tick                    (tick),
    .probe_enable            (probe_enable),
    .probe_interval          (probe_interval),
    .asymmetry_write         (asymmetry_write),
    .asymmetry_link          (link_select),
    .asymmetry_value         (asymmetry_value),
    .sample_valid            (sample_valid),
    .sample_link             (sample_link),
    .sample_round_trip       (sample_round_trip),
    .stamp_lookup_request    (stamp_lookup_request),
    .stamp_lookup_link       (stamp_lookup_link),
    .stamp_lookup_done       (stamp_lookup_done),
    .register_lookup_request (register_lookup_request),
    .register_lookup_link    (link_select),
    .register_lookup_done    (register_lookup_done),
    .lookup_delay            (lookup_delay),
    .lookup_asymmetry        (lookup_asymmetry),
    .lookup_samples          (lookup_samples),
    .probe_request           (probe_request),
    .probe_link              (probe_link),
    .probe_sequence          (probe_sequence),
    .probe_taken             (probe_taken),
    .bist_enable             (bist_enable_q),
    .bist_write              (bist_write_q),
    .bist_read               (bist_read_q),
    .bist_address            (bist_address_q),
    .bist_data               (bist_data_q),
    .bist_check              (bist_check_q),
    .bist_clear              (bist_clear_q),
    .bist_inject             (bist_inject_q),
    .bist_fail               (bist_fail)
  );

  // ==========================================================================
  // Servo
  // ==========================================================================

  servo #(.RESET_INCREMENT(RESET_INCREMENT)) u_servo (
    .clock             (clk_core),
    .reset_n           (rst_n),
    .test_enable       (scan_en),
    .tick              (tick),
    .servo_enable      (servo_enable),
    .nominal_increment (nominal_increment),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .step_threshold    (step_threshold),
    .holdover_timeout  (holdover_timeout),
    .pps_width         (pps_width),
    .time_load         (time_load),
    .time_set          (time_set),
    .sample_valid      (offset_valid),
    .sample_offset     (offset_sample),
    .gm_valid          (gm_valid),
    .time_ns           (time_ns),
    .time_fraction     (time_fraction),
    .offset            (offset),
    .holdover          (holdover_internal),
    .pps               (pps_internal)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // time_now lags the time by TIME_NOW_LATENCY cycles
  logic [63:0] time_pipeline [TIME_NOW_LATENCY];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TIME_NOW_LATENCY; stage++) begin
        time_pipeline[stage] <= '0;
      end
    end else begin
      time_pipeline[0] <= time_ns;
      for (int stage = 1; stage < TIME_NOW_LATENCY; stage++) begin
        time_pipeline[stage] <= time_pipeline[stage - 1];
      end
    end
  end

  assign time_now = time_pipeline[TIME_NOW_LATENCY - 1];

  assign pps      = pps_internal;
  assign holdover = holdover_internal;
  assign scan_out = '0;

  // scan ports are connected when the chains are inserted
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};

endmodule
