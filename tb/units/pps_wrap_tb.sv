// ============================================================================
// pps_wrap_tb.sv: pps generator unit bench near the 2^64 ns wrap
// ============================================================================

`timescale 1ns/1ps

module pps_wrap_tb;

  localparam longint unsigned SECOND         = 64'd1_000_000_000;
  localparam longint unsigned LAST_SECOND    = 64'd18_446_744_073_000_000_000;
  localparam logic [95:0]     FINE_STEP      = 96'h07_84CF_E134;
  localparam logic [95:0]     COARSE_STEP    = {64'd100_000, 32'd0};
  localparam longint unsigned FINE_WINDOW    = 64'd300_000;
  localparam int              RECOMPUTE_MAX  = 80;
  localparam int              ERROR_PRINTS   = 20;

  // ==========================================================================
  // Generator under test
  // ==========================================================================

  logic        clock     = 1'b0;
  logic        reset_n   = 1'b0;
  logic [95:0] count     = '0;
  logic        recompute = 1'b0;
  logic [15:0] pps_width = 16'd1;
  wire         pps;

  pps_generator dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (1'b0),
    .time_ns     (count[95:32]),
    .recompute   (recompute),
    .pps_width   (pps_width),
    .pps         (pps)
  );

  always #5.0 clock = ~clock;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Every case prints its first errors and its verdict.
  int    errors = 0;
  int    case_errors;
  string case_name;

  function automatic void error(input string text);
    errors++;
    case_errors++;
    if (case_errors <= ERROR_PRINTS)
      $display("ERROR %s: %s", case_name, text);
  endfunction

  function automatic void start_case(input string name);
    case_name = name;
    case_errors = 0;
  endfunction

  function automatic void end_case(input int expected);
    if (rises != expected)
      error($sformatf("%0d pulses, expected %0d", rises, expected));
    $display("%s: %0d pulses, %0d errors", case_name, rises, case_errors);
  endfunction

  // ==========================================================================
  // Time source
  // ==========================================================================

  // The count runs in whole increments of the nominal 7.518797 ns near a whole second or the
  // wrap, and in steps of 100 us elsewhere, so that 1.7 s of time takes a few hundred thousand
  // cycles. A load or a step changes the count and raises recompute in the same cycle, as the
  // time accumulator does.
  function automatic longint unsigned distance_to_second(input longint unsigned value);
    longint unsigned into_second;
    longint unsigned distance;
    into_second = value % SECOND;
    distance = (into_second < SECOND - into_second) ? into_second : SECOND - into_second;
    if (value >= LAST_SECOND && 64'd0 - value < distance)
      distance = 64'd0 - value;
    return distance;
  endfunction

  int              cycle_number = 0;
  int              seconds_passed;
  logic [95:0]     step;
  longint unsigned count_before;

  // expected pulses
  int              second_cycle = -1;
  longint unsigned second_value;
  int              recompute_cycle = -1000;
  int              rises;

  // pulse in progress
  bit              pulse_high;
  int              rise_cycle;
  longint unsigned rise_count;
  bit              pulse_cut;

  // Inputs change at the falling edge, where the generator's clock gates are open. The pps seen
  // at a falling edge answers the count set at the one before, which is still applied.
  task automatic advance(input bit jump, input longint unsigned jump_value, input bit keep_fraction);
    @(negedge clock);
    observe();
    count_before = count[95:32];
    if (jump) begin
      count = {jump_value, keep_fraction ? count[31:0] : 32'd0};
      recompute = 1'b1;
      recompute_cycle = cycle_number;
      second_cycle = -1;
    end else begin
      step = (distance_to_second(count[95:32]) < FINE_WINDOW) ? FINE_STEP : COARSE_STEP;
      count = count + step;
      recompute = 1'b0;
      if (count[95:32] < count_before || count[95:32] / SECOND != count_before / SECOND) begin
        seconds_passed++;
        if (cycle_number - recompute_cycle > RECOMPUTE_MAX) begin
          second_cycle = cycle_number;
          second_value = count[95:32] - count[95:32] % SECOND;
        end
      end
    end
    cycle_number++;
  endtask

  // ==========================================================================
  // Pulse monitor
  // ==========================================================================

  // pps must rise within two cycles of the count reaching a whole second or the wrap, except in
  // the recomputation after a load or a step, and nowhere else. A pulse lasts PPS_WIDTH times
  // 1,024 ns of count, within a step, and PPS_WIDTH 0 gives one cycle.
  logic pps_seen = 1'b0;

  function automatic void observe();
    longint unsigned width;
    longint unsigned tolerance;

    if (pps && !pps_seen) begin
      rises++;
      if (cycle_number - recompute_cycle <= RECOMPUTE_MAX)
        error($sformatf("pps rose %0d cycles after a load or step, during the recomputation",
                        cycle_number - recompute_cycle));
      else if (second_cycle < 0 || cycle_number - second_cycle > 2)
        error($sformatf("pps rose at %0d ns with no whole second reached", count[95:32]));
      second_cycle = -1;
      pulse_high = 1'b1;
      pulse_cut = 1'b0;
      rise_cycle = cycle_number;
      rise_count = count[95:32];
    end else if (!pps && pps_seen) begin
      pulse_high = 1'b0;
      width = count[95:32] - rise_count;
      tolerance = 2 * step[95:32] + 1;
      if (pulse_cut)
        ;
      else if (pps_width == 16'd0 && cycle_number - rise_cycle != 1)
        error($sformatf("pps high for %0d cycles at %0d ns, PPS_WIDTH 0 gives one", cycle_number - rise_cycle,
                        rise_count));
      else if (pps_width != 16'd0 && (width + tolerance < 64'(pps_width) * 1024 ||
                                      width > 64'(pps_width) * 1024 + tolerance))
        error($sformatf("pps high for %0d ns at %0d ns, PPS_WIDTH %0d gives %0d ns", width, rise_count,
                        pps_width, 64'(pps_width) * 1024));
    end

    if (second_cycle >= 0 && cycle_number - second_cycle > 2) begin
      error($sformatf("no pps within two cycles of %0d ns", second_value));
      second_cycle = -1;
    end
    pps_seen = pps;
  endfunction

  // ==========================================================================
  // Steps of a case
  // ==========================================================================

  task automatic load(input longint unsigned value);
    if (pulse_high)
      pulse_cut = 1'b1;
    advance(1'b1, value, 1'b0);
  endtask

  task automatic time_step(input longint signed offset);
    if (pulse_high)
      pulse_cut = 1'b1;
    advance(1'b1, count[95:32] + 64'(offset), 1'b1);
  endtask

  // runs until the count has passed the given number of whole seconds, and then a little more
  task automatic run_seconds(input int seconds, input longint unsigned beyond_ns);
    longint unsigned start;
    int              target;
    target = seconds_passed + seconds;
    while (seconds_passed < target && cycle_number < 50_000_000)
      advance(1'b0, 0, 1'b0);
    start = count[95:32];
    while (count[95:32] - start < beyond_ns && cycle_number < 50_000_000)
      advance(1'b0, 0, 1'b0);
  endtask

  task automatic run_ns(input longint unsigned duration);
    run_seconds(0, duration);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The last whole second below 2^64, the wrap to zero and the second after it
  task automatic across_the_wrap(input logic [15:0] width);
    start_case($sformatf("load 30 us before the last second, PPS_WIDTH %0d", width));
    pps_width = width;
    load(LAST_SECOND - 64'd30_000);
    rises = 0;
    run_seconds(3, 350_000);
    end_case(3);
  endtask

  // a load into the last partial second, so the next second carries out of 64 bits
  task automatic load_in_last_partial_second();
    start_case("load 400 us before the wrap");
    pps_width = 16'd2;
    load(64'd0 - 64'd400_000);
    rises = 0;
    run_seconds(2, 350_000);
    end_case(2);
  endtask

  // The last second passes in the recomputation, so the second that is skipped carries.
  task automatic last_second_in_recomputation();
    start_case("load 300 ns before the last second");
    pps_width = 16'd1;
    load(LAST_SECOND - 64'd300);
    rises = 0;
    run_seconds(3, 350_000);
    end_case(2);
  endtask

  // The wrap passes in the recomputation, so the next pulse is at 10^9 ns.
  task automatic wrap_in_recomputation();
    start_case("load 300 ns before the wrap");
    pps_width = 16'd1;
    load(64'd0 - 64'd300);
    rises = 0;
    run_seconds(2, 350_000);
    end_case(1);
  endtask

  // steps over the last second and back across the wrap
  task automatic steps_near_the_wrap();
    start_case("steps over the last second and back across the wrap");
    pps_width = 16'd3;
    load(LAST_SECOND - 64'd100_000);
    run_ns(20_000);
    rises = 0;
    time_step(64'sd400_000);
    run_seconds(1, 200_000);
    time_step(-64'sd500_000);
    run_seconds(2, 350_000);
    end_case(3);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    start_case("reset");
    #(22.0);
    @(negedge clock);
    reset_n = 1'b1;
    across_the_wrap(16'd0);
    across_the_wrap(16'd1);
    across_the_wrap(16'd10);
    across_the_wrap(16'hFFFF);
    load_in_last_partial_second();
    last_second_in_recomputation();
    wrap_in_recomputation();
    steps_near_the_wrap();
    start_case("end");
    if (cycle_number >= 50_000_000)
      error("cycle limit reached");
    $display("%0d cycles", cycle_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
