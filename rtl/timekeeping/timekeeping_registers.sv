// ============================================================================
// timekeeping_registers.sv: timekeeping register bank and interrupts
// ============================================================================

module timekeeping_registers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // register bus, registered at the boundary
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [15:0] reg_read_data,
  output logic        reg_ready,

  // configuration
  output logic        servo_enable,
  output logic        time_load,
  output logic [63:0] time_set,
  output logic [39:0] nominal_increment,
  output logic [15:0] gain_proportional,
  output logic [15:0] gain_integral,
  output logic [15:0] step_threshold,
  output logic [15:0] holdover_timeout,
  output logic [15:0] announce_timeout,
  output logic [15:0] probe_enable,
  output logic [15:0] probe_interval,
  output logic [7:0]  probe_channel,
  output logic [15:0] time_destinations,
  output logic [15:0] pps_width,

  // selected link
  output logic [3:0]  link_select,
  output logic        asymmetry_write,
  output logic [15:0] asymmetry_value,
  output logic        lookup_request,
  input  logic        lookup_done,
  input  logic [31:0] lookup_delay,
  input  logic [15:0] lookup_asymmetry,
  input  logic [4:0]  lookup_samples,

  // status
  input  logic [63:0] time_ns,
  input  logic        holdover,
  input  logic        pps,
  input  logic        gm_valid,
  input  logic [31:0] gm_identity,
  input  logic [3:0]  gm_link,
  input  logic [31:0] offset,

  // events
  input  logic        gm_change,
  input  logic        stale_drop,
  input  logic        sample_discard,
  input  logic        announce_drop,
  output logic        irq
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [6:0] TK_CONTROL        = 7'h40;
  localparam logic [6:0] TK_STATUS         = 7'h41;
  localparam logic [6:0] IRQ_STATUS        = 7'h42;
  localparam logic [6:0] IRQ_ENABLE        = 7'h43;
  localparam logic [6:0] TIME0             = 7'h44;
  localparam logic [6:0] TIME1             = 7'h45;
  localparam logic [6:0] TIME2             = 7'h46;
  localparam logic [6:0] TIME3             = 7'h47;
  localparam logic [6:0] TIME_SET0         = 7'h48;
  localparam logic [6:0] NOMINAL_INC2      = 7'h4E;
  localparam logic [6:0] PROBE_CHANNEL     = 7'h56;
  localparam logic [6:0] LINK_SELECT       = 7'h58;
  localparam logic [6:0] LINK_DELAY        = 7'h59;
  localparam logic [6:0] LINK_DELAY_H      = 7'h5A;
  localparam logic [6:0] LINK_ASYMMETRY    = 7'h5B;
  localparam logic [6:0] LINK_SAMPLES      = 7'h5C;
  localparam logic [6:0] GM_IDENTITY       = 7'h5D;
  localparam logic [6:0] GM_IDENTITY_H     = 7'h5E;
  localparam logic [6:0] GM_STATUS         = 7'h5F;
  localparam logic [6:0] OFFSET            = 7'h60;
  localparam logic [6:0] OFFSET_H          = 7'h61;
  localparam logic [6:0] STALE_COUNT       = 7'h62;
  localparam logic [6:0] PPS_WIDTH         = 7'h63;
  localparam logic [6:0] SAMPLE_DISCARDS   = 7'h64;
  localparam logic [6:0] ANNOUNCE_DROPS    = 7'h65;

  function automatic logic written(input logic write, input logic [6:0] address, input logic [6:0] target);
    return write && (address == target);
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // TIME_SET0 to TIME_DESTINATIONS hold consecutive addresses.
  localparam int         CONFIG_COUNT = 16;
  localparam logic [6:0] CONFIG_FIRST = TIME_SET0;

  localparam logic [15:0] CONFIG_RESET [CONFIG_COUNT] = '{
    16'h0000,    // TIME_SET0
    16'h0000,    // TIME_SET1
    16'h0000,    // TIME_SET2
    16'h0000,    // TIME_SET3
    16'hE134,    // NOMINAL_INC0
    16'h84CF,    // NOMINAL_INC1
    16'h0007,    // NOMINAL_INC2
    16'h0400,    // SERVO_KP
    16'h0010,    // SERVO_KI
    16'h2710,    // STEP_THRESHOLD
    16'h0400,    // HOLDOVER_TIMEOUT
    16'h0800,    // ANNOUNCE_TIMEOUT
    16'h0000,    // PROBE_ENABLE
    16'h0100,    // PROBE_INTERVAL
    16'h00FF,    // PROBE_CHANNEL
    16'h0000     // TIME_DESTINATIONS
  };

  logic [15:0] config_value [CONFIG_COUNT];

  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : g_config
    timekeeping_gated_register #(.WIDTH(16), .RESET_VALUE(CONFIG_RESET[index])) u_config (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (written(reg_write, reg_address, CONFIG_FIRST + 7'(index))),
      .data_in     (reg_write_data),
      .data_out    (config_value[index])
    );
  end

  assign time_set          = {config_value[3], config_value[2], config_value[1], config_value[0]};
  assign nominal_increment = {config_value[6][7:0], config_value[5], config_value[4]};
  assign gain_proportional = config_value[7];
  assign gain_integral     = config_value[8];
  assign step_threshold    = config_value[9];
  assign holdover_timeout  = config_value[10];
  assign announce_timeout  = config_value[11];
  assign probe_enable      = config_value[12];
  assign probe_interval    = config_value[13];
  assign probe_channel     = config_value[14][7:0];
  assign time_destinations = config_value[15];

  timekeeping_gated_register #(.WIDTH(16), .RESET_VALUE(16'h0064)) u_pps_width (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (written(reg_write, reg_address, PPS_WIDTH)),
    .data_in     (reg_write_data),
    .data_out    (pps_width)
  );

  // control, link select and interrupt enable
  logic [4:0] irq_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      servo_enable <= 1'b0;
      time_load    <= 1'b0;
      link_select  <= '0;
      irq_enable   <= '0;
    end else begin
      time_load <= written(reg_write, reg_address, TK_CONTROL) & reg_write_data[1];
      if (written(reg_write, reg_address, TK_CONTROL)) begin
        servo_enable <= reg_write_data[0];
      end
      if (written(reg_write, reg_address, LINK_SELECT)) begin
        link_select <= reg_write_data[3:0];
      end
      if (written(reg_write, reg_address, IRQ_ENABLE)) begin
        irq_enable <= reg_write_data[4:0];
      end
    end
  end

  assign asymmetry_write = written(reg_write, reg_address, LINK_ASYMMETRY);
  assign asymmetry_value = reg_write_data;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] stale_count;
  logic [15:0] sample_discards;
  logic [15:0] announce_drops;

  timekeeping_gated_register #(.WIDTH(16)) u_stale_count (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (stale_drop),
    .data_in     (stale_count + 16'd1),
    .data_out    (stale_count)
  );

  timekeeping_gated_register #(.WIDTH(16)) u_sample_discards (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (sample_discard),
    .data_in     (sample_discards + 16'd1),
    .data_out    (sample_discards)
  );

  timekeeping_gated_register #(.WIDTH(16)) u_announce_drops (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (announce_drop),
    .data_in     (announce_drops + 16'd1),
    .data_out    (announce_drops)
  );

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic       holdover_previous;
  logic       pps_previous;
  logic [4:0] irq_events;
  logic [4:0] irq_status;
  logic [4:0] irq_clear;

  assign irq_events = {pps & ~pps_previous,
                       stale_drop,
                       ~holdover & holdover_previous,
                       holdover & ~holdover_previous,
                       gm_change};
  assign irq_clear  = written(reg_write, reg_address, IRQ_STATUS) ? reg_write_data[4:0] : 5'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      holdover_previous <= 1'b1;
      pps_previous      <= 1'b0;
      irq_status        <= '0;
      irq               <= 1'b0;
    end else begin
      holdover_previous <= holdover;
      pps_previous      <= pps;
      irq_status        <= (irq_status & ~irq_clear) | irq_events;
      irq               <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Time copy
  // ==========================================================================

  logic [63:16] time_copy;

  timekeeping_gated_register #(.WIDTH(48)) u_time_copy (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (reg_read && (reg_address == TIME0)),
    .data_in     (time_ns[63:16]),
    .data_out    (time_copy)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        link_read;
  logic        lookup_waiting;
  logic        config_read;
  logic [15:0] config_mask;
  logic [15:0] config_read_value;
  logic [15:0] read_value;

  // NOMINAL_INC2 and PROBE_CHANNEL have eight bits.
  assign config_read       = (reg_address >= CONFIG_FIRST) && (reg_address < CONFIG_FIRST + 7'(CONFIG_COUNT));
  assign config_mask       = ((reg_address == NOMINAL_INC2) || (reg_address == PROBE_CHANNEL)) ? 16'h00FF : 16'hFFFF;
  assign config_read_value = config_value[4'(reg_address - CONFIG_FIRST)] & config_mask;

  assign link_read = (reg_address == LINK_DELAY) || (reg_address == LINK_DELAY_H)
                  || (reg_address == LINK_ASYMMETRY) || (reg_address == LINK_SAMPLES);

  always_comb begin
    unique case (reg_address)
      TK_CONTROL:        read_value = {15'b0, servo_enable};
      TK_STATUS:         read_value = {13'b0, pps, gm_valid, holdover};
      IRQ_STATUS:        read_value = {11'b0, irq_status};
      IRQ_ENABLE:        read_value = {11'b0, irq_enable};
      TIME0:             read_value = time_ns[15:0];
      TIME1:             read_value = time_copy[31:16];
      TIME2:             read_value = time_copy[47:32];
      TIME3:             read_value = time_copy[63:48];
      LINK_SELECT:       read_value = {12'b0, link_select};
      LINK_DELAY:        read_value = lookup_delay[15:0];
      LINK_DELAY_H:      read_value = lookup_delay[31:16];
      LINK_ASYMMETRY:    read_value = lookup_asymmetry;
      LINK_SAMPLES:      read_value = {11'b0, lookup_samples};
      GM_IDENTITY:       read_value = gm_identity[15:0];
      GM_IDENTITY_H:     read_value = gm_identity[31:16];
      GM_STATUS:         read_value = {gm_valid, 11'b0, gm_link};
      OFFSET:            read_value = offset[15:0];
      OFFSET_H:          read_value = offset[31:16];
      STALE_COUNT:       read_value = stale_count;
      PPS_WIDTH:         read_value = pps_width;
      SAMPLE_DISCARDS:   read_value = sample_discards;
      ANNOUNCE_DROPS:    read_value = announce_drops;
      default:           read_value = config_read ? config_read_value : 16'd0;
    endcase
  end

  // Link registers wait for the delay lookup. Every other access answers in
  // the next cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_request <= 1'b0;
      lookup_waiting <= 1'b0;
      reg_ready      <= 1'b0;
      reg_read_data  <= '0;
    end else begin
      lookup_request <= reg_read && link_read;
      reg_ready      <= 1'b0;
      reg_read_data  <= '0;
      if (reg_read && link_read) begin
        lookup_waiting <= 1'b1;
      end else if (lookup_waiting && lookup_done) begin
        lookup_waiting <= 1'b0;
        reg_ready      <= 1'b1;
        reg_read_data  <= read_value;
      end else if (reg_read) begin
        reg_ready      <= 1'b1;
        reg_read_data  <= read_value;
      end else if (reg_write) begin
        reg_ready      <= 1'b1;
      end
    end
  end

endmodule
