// ============================================================================
// servo_holdover_tb.sv: servo unit bench for holdover timing and increment
// ============================================================================

`timescale 1ns/1ps

module servo_holdover_tb;

  localparam logic [39:0] NOMINAL_INCREMENT = 40'h07_84CF_E134;
  localparam int          TICK_SPACING      = 3;
  localparam int          SAMPLE_SPACING    = 20;
  localparam int          ERROR_PRINTS      = 20;

  // ==========================================================================
  // Servo under test
  // ==========================================================================

  logic        clock             = 1'b0;
  logic        reset_n           = 1'b0;
  logic        tick              = 1'b0;
  logic        servo_enable      = 1'b1;
  logic [15:0] gain_proportional = 16'd1200;
  logic [15:0] gain_integral     = 16'd40;
  logic [15:0] holdover_timeout  = 16'h0400;
  logic        sample_valid      = 1'b0;
  logic [63:0] sample_offset     = '0;
  logic        gm_valid          = 1'b0;
  wire  [63:0] time_ns;
  wire  [31:0] time_fraction;
  wire  [31:0] offset;
  wire         holdover;
  wire         pps;

  // STEP_THRESHOLD 0xFFFF keeps every sample of this bench below the step.
  servo #(.RESET_INCREMENT(NOMINAL_INCREMENT)) dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .tick              (tick),
    .servo_enable      (servo_enable),
    .nominal_increment (NOMINAL_INCREMENT),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .step_threshold    (16'hFFFF),
    .holdover_timeout  (holdover_timeout),
    .pps_width         (16'd1),
    .time_load         (1'b0),
    .time_set          (64'd0),
    .sample_valid      (sample_valid),
    .sample_offset     (sample_offset),
    .gm_valid          (gm_valid),
    .time_ns           (time_ns),
    .time_fraction     (time_fraction),
    .offset            (offset),
    .holdover          (holdover),
    .pps               (pps)
  );

  always #5.0 clock = ~clock;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %s", text);
  endfunction

  // ==========================================================================
  // Servo model
  // ==========================================================================

  // Integral, correction and average as the servo rule gives them, in units of 2^-32 ns.
  longint model_integral;
  longint model_correction;
  longint model_average;

  function automatic longint saturate32(input longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic longint floor256(input longint value);
    return (value >= 0) ? value / 256 : -((-value + 255) / 256);
  endfunction

  function automatic void model_reset();
    model_integral   = 0;
    model_correction = 0;
    model_average    = longint'(NOMINAL_INCREMENT);
  endfunction

  function automatic void model_sample(input longint x);
    longint increment;
    model_integral   = saturate32(model_integral + x * longint'(gain_integral));
    model_correction = saturate32(x * longint'(gain_proportional) + model_integral);
    increment        = longint'(NOMINAL_INCREMENT) + model_correction;
    model_average    = model_average + floor256(increment - model_average);
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // Inputs change and outputs are read at the falling edge, clear of the servo's clock gates.
  int          ticks_since_sample;
  logic [95:0] count_previous;
  logic [95:0] advance;

  task automatic cycle(input bit with_tick);
    tick = with_tick;
    @(posedge clock);
    @(negedge clock);
    tick = 1'b0;
    if (with_tick)
      ticks_since_sample++;
    advance        = {time_ns, time_fraction} - count_previous;
    count_previous = {time_ns, time_fraction};
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      cycle(1'b0);
  endtask

  task automatic chip_reset();
    reset_n = 1'b0;
    gm_valid = 1'b0;
    sample_valid = 1'b0;
    #(22.0);
    @(negedge clock);
    reset_n = 1'b1;
    count_previous = {time_ns, time_fraction};
    model_reset();
    idle(4);
  endtask

  task automatic apply_sample(input longint x);
    sample_valid  = 1'b1;
    sample_offset = 64'(x);
    cycle(1'b0);
    sample_valid  = 1'b0;
    ticks_since_sample = 0;
    model_sample(x);
  endtask

  // The time advances by the increment in use in every cycle.
  task automatic check_advance(input longint expected, input string where);
    for (int n = 0; n < 4; n++) begin
      cycle(1'b0);
      if (advance != 96'(expected))
        error($sformatf("%s: the time advances %h a cycle, expected %h", where, advance[39:0],
                        40'(expected)));
    end
  endtask

  // ==========================================================================
  // Holdover after HOLDOVER_TIMEOUT ticks
  // ==========================================================================

  // Samples of both signs leave a correction and an average apart. After the last one, holdover
  // must stay low through tick HOLDOVER_TIMEOUT and rise in the cycle after tick
  // HOLDOVER_TIMEOUT + 1, and the time must then run on the average increment.
  task automatic holdover_case(input logic [15:0] timeout);
    longint samples [4] = '{700, -450, 1300, 260};
    int     rise_tick;
    int     limit;
    string  where;

    where = $sformatf("HOLDOVER_TIMEOUT %04h", timeout);
    chip_reset();
    holdover_timeout = timeout;
    gm_valid = 1'b1;
    idle(2);
    if (holdover !== 1'b1)
      error($sformatf("%s: holdover low before the first sample", where));

    foreach (samples[k]) begin
      if (k > 0)
        idle(SAMPLE_SPACING);
      apply_sample(samples[k]);
    end

    // The ticks start once the last sample has left the update pipeline, because an average
    // moved in holdover moves by nothing.
    idle(SAMPLE_SPACING);
    if (holdover !== 1'b0)
      error($sformatf("%s: holdover high after the samples", where));
    if (longint'(NOMINAL_INCREMENT) + model_correction == model_average)
      error($sformatf("%s: the samples leave the average at the increment in use", where));
    check_advance(longint'(NOMINAL_INCREMENT) + model_correction, $sformatf("%s, after the samples", where));
    rise_tick = -1;
    limit = int'(timeout) + 3;
    while (ticks_since_sample <= limit) begin
      for (int n = 1; n < TICK_SPACING && rise_tick < 0; n++) begin
        cycle(1'b0);
        if (holdover === 1'b1)
          rise_tick = ticks_since_sample;
      end
      if (rise_tick >= 0)
        break;
      cycle(1'b1);
      if (holdover === 1'b1) begin
        rise_tick = ticks_since_sample;
        break;
      end
    end

    if (rise_tick < 0) begin
      error($sformatf("%s: holdover still low %0d ticks after the last sample", where, ticks_since_sample));
      return;
    end
    if (rise_tick != int'(timeout) + 1)
      error($sformatf("%s: holdover rose %0d ticks after the last sample, expected after tick %0d",
                      where, rise_tick, int'(timeout) + 1));
    else
      $display("%s: holdover rose in the cycle after tick %0d", where, rise_tick);

    idle(SAMPLE_SPACING);
    check_advance(model_average, $sformatf("%s, in holdover", where));

    apply_sample(0);
    idle(2);
    if (holdover !== 1'b0)
      error($sformatf("%s: holdover stays high after a sample", where));
  endtask

  // Losing the grandmaster raises holdover in the next cycle.
  task automatic grandmaster_case();
    chip_reset();
    holdover_timeout = 16'hFFFF;
    gm_valid = 1'b1;
    apply_sample(100);
    idle(SAMPLE_SPACING);
    gm_valid = 1'b0;
    cycle(1'b0);
    if (holdover !== 1'b1)
      error("holdover low in the cycle after the grandmaster was lost");
    gm_valid = 1'b1;
    idle(TICK_SPACING * 4);
    if (holdover !== 1'b1)
      error("holdover ended by a grandmaster selected again");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    holdover_case(16'd0);
    holdover_case(16'd5);
    holdover_case(16'hFFFE);
    holdover_case(16'hFFFF);
    grandmaster_case();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin : watchdog
    #(20.0e6);
    error("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
