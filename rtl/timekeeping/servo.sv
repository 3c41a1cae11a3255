// ============================================================================
// servo.sv: time discipline, holdover, step, load and PPS
// ============================================================================

module servo #(
  parameter logic [39:0] RESET_INCREMENT = 40'h07_84CF_E134
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        tick,

  // configuration
  input  logic        servo_enable,
  input  logic [39:0] nominal_increment,
  input  logic [15:0] gain_proportional,
  input  logic [15:0] gain_integral,
  input  logic [15:0] step_threshold,
  input  logic [15:0] holdover_timeout,
  input  logic [15:0] pps_width,
  input  logic        time_load,
  input  logic [63:0] time_set,

  // offset samples
  input  logic        sample_valid,
  input  logic [63:0] sample_offset,
  input  logic        gm_valid,

  // time and status
  output logic [63:0] time_ns,
  output logic [31:0] time_fraction,
  output logic [31:0] offset,
  output logic        holdover,
  output logic        pps
);

  // ==========================================================================
  // Sample intake
  // ==========================================================================

  logic [31:0] sample_saturated;
  logic        take_valid;

  assign sample_saturated = (sample_offset[63:31] == {33{sample_offset[63]}})
                          ? sample_offset[31:0]
                          : {sample_offset[63], {31{~sample_offset[63]}}};

  timekeeping_gated_register #(.WIDTH(32)) u_offset (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (sample_valid),
    .data_in     (sample_saturated),
    .data_out    (offset)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= sample_valid & servo_enable;
    end
  end

  // ==========================================================================
  // Holdover
  // ==========================================================================

  // Holdover is entered on a lost grandmaster or an old sample and is left
  // only by a new sample.
  logic [15:0] sample_age;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_age <= '0;
      holdover   <= 1'b1;
    end else begin
      if (sample_valid) begin
        sample_age <= '0;
      end else if (tick && sample_age != 16'hFFFF) begin
        sample_age <= sample_age + 16'd1;
      end

      if (!gm_valid) begin
        holdover <= 1'b1;
      end else if (sample_valid) begin
        holdover <= 1'b0;
      end else if (sample_age > holdover_timeout) begin
        holdover <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Step decision
  // ==========================================================================

  logic signed [32:0] offset_wide;
  logic signed [32:0] threshold_wide;
  logic               step_now;

  assign offset_wide    = {offset[31], offset};
  assign threshold_wide = {17'b0, step_threshold};
  assign step_now       = take_valid & ((offset_wide >= threshold_wide) || (offset_wide <= -threshold_wide));

  // ==========================================================================
  // Proportional and integral products
  // ==========================================================================

  logic [47:0] product_proportional;
  logic [47:0] product_integral;

  servo_multiplier u_multiplier_proportional (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .start        (take_valid),
    .multiplicand (offset),
    .multiplier   (gain_proportional),
    .product      (product_proportional)
  );

  servo_multiplier u_multiplier_integral (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .start        (take_valid),
    .multiplicand (offset),
    .multiplier   (gain_integral),
    .product      (product_integral)
  );

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  // One wide add or one saturation per stage: 5 adds the integral product,
  // 6 saturates the integral, 7 adds the proportional product, 8 saturates
  // the correction, 9 and 10 form the increment, 11 and 12 move the average.
  // Every sample takes the same path in order, and the stages a sample uses
  // are free again before the next sample can reach them.
  logic [12:1] stage_valid;
  logic [8:1]  stage_step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_step  <= '0;
    end else if (!servo_enable) begin
      stage_valid <= '0;
      stage_step  <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], take_valid};
      stage_step  <= {stage_step[7:1], step_now};
    end
  end

  function automatic logic [31:0] saturate(input logic [48:0] value);
    if (value[48:31] == {18{value[48]}}) begin
      return value[31:0];
    end
    return {value[48], {31{~value[48]}}};
  endfunction

  // sums, shared by the integral and correction stages
  logic [31:0] integral;
  logic [31:0] correction;
  logic [47:0] proportional;
  logic [48:0] partial_sum;
  logic        integral_add;
  logic        correction_add;

  assign integral_add   = stage_valid[5] & ~stage_step[5];
  assign correction_add = stage_valid[7] & ~stage_step[7];

  timekeeping_gated_register #(.WIDTH(48)) u_proportional (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (integral_add),
    .data_in     (product_proportional),
    .data_out    (proportional)
  );

  timekeeping_gated_register #(.WIDTH(49)) u_partial_sum (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (integral_add | correction_add),
    .data_in     ({{17{integral[31]}}, integral}
                  + (integral_add ? {product_integral[47], product_integral}
                                  : {proportional[47], proportional})),
    .data_out    (partial_sum)
  );

  timekeeping_gated_register #(.WIDTH(32)) u_integral (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | (stage_valid[6] & ~stage_step[6])),
    .data_in     (servo_enable ? saturate(partial_sum) : 32'b0),
    .data_out    (integral)
  );

  timekeeping_gated_register #(.WIDTH(32)) u_correction (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | (stage_valid[8] & ~stage_step[8])),
    .data_in     (servo_enable ? saturate(partial_sum) : 32'b0),
    .data_out    (correction)
  );

  // increment in use
  logic [39:0] corrected_increment;
  logic [39:0] increment;
  logic [39:0] average;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_increment <= RESET_INCREMENT;
      increment           <= RESET_INCREMENT;
    end else begin
      corrected_increment <= nominal_increment + {{8{correction[31]}}, correction};
      increment           <= holdover ? average : corrected_increment;
    end
  end

  // Average increment, floor of one 256th of the difference. It follows the
  // nominal increment while the servo is disabled.
  logic [40:0] average_difference;
  logic [32:0] average_move;
  logic [7:0]  unused_average_fraction;

  assign average_difference      = {1'b0, increment} - {1'b0, average};
  assign unused_average_fraction = average_difference[7:0];

  timekeeping_gated_register #(.WIDTH(33)) u_average_move (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (stage_valid[11]),
    .data_in     (average_difference[40:8]),
    .data_out    (average_move)
  );

  timekeeping_gated_register #(.WIDTH(40), .RESET_VALUE(RESET_INCREMENT)) u_average (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | stage_valid[12]),
    .data_in     (servo_enable ? average + {{7{average_move[32]}}, average_move} : nominal_increment),
    .data_out    (average)
  );

  // ==========================================================================
  // Time
  // ==========================================================================

  logic time_changed;

  time_accumulator #(.RESET_INCREMENT(RESET_INCREMENT)) u_time_accumulator (
    .clock          (clock),
    .reset_n        (reset_n),
    .increment      (increment),
    .step_valid     (step_now & servo_enable),
    .step_value     (offset),
    .load_valid     (time_load),
    .load_value     (time_set),
    .time_ns        (time_ns),
    .time_fraction  (time_fraction),
    .time_changed   (time_changed)
  );

  pps_generator u_pps_generator (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .time_ns     (time_ns),
    .recompute   (time_changed),
    .pps_width   (pps_width),
    .pps         (pps)
  );

endmodule
