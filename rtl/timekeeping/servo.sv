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
  // only by a new sample. The age has one bit more than the timeout and stops
  // at 2^16, so it passes every timeout, 0xFFFF included.
  logic [16:0] sample_age;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_age <= '0;
      holdover   <= 1'b1;
    end else begin
      if (sample_valid) begin
        sample_age <= '0;
      end else if (tick && !sample_age[16]) begin
        sample_age <= sample_age + 17'd1;
      end

      if (!gm_valid) begin
        holdover <= 1'b1;
      end else if (sample_valid) begin
        holdover <= 1'b0;
      end else if (sample_age > {1'b0, holdover_timeout}) begin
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

  // The products are ready in stage 6. Stages 6 and 7 add the integral
  // product in two halves and saturate, 8 and 9 do the same for the
  // correction, the increment follows in 10 and 11, and 12 and 13 move the
  // average. Samples are at least six cycles apart, so a sample has left
  // every register of a stage pair before the next sample reaches it.
  logic [13:1] stage_valid;
  logic [9:1]  stage_step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_step  <= '0;
    end else if (!servo_enable) begin
      stage_valid <= '0;
      stage_step  <= '0;
    end else begin
      stage_valid <= {stage_valid[12:1], take_valid};
      stage_step  <= {stage_step[8:1], step_now};
    end
  end

  function automatic logic [31:0] saturate(input logic [48:0] value);
    if (value[48:31] == {18{value[48]}}) begin
      return value[31:0];
    end
    return {value[48], {31{~value[48]}}};
  endfunction

  logic [31:0] integral;
  logic [31:0] correction;

  // integral, lower half then upper half and saturation
  logic [31:0] integral_low_sum;
  logic        integral_low_carry_next;
  logic [31:0] integral_low;
  logic        integral_low_carry;
  logic [16:0] integral_high;

  timekeeping_adder #(.WIDTH(32)) u_integral_adder (
    .left      (integral),
    .right     (product_integral[31:0]),
    .carry_in  (1'b0),
    .sum       (integral_low_sum),
    .carry_out (integral_low_carry_next)
  );

  timekeeping_gated_register #(.WIDTH(33)) u_integral_low (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (stage_valid[6] & ~stage_step[6]),
    .data_in     ({integral_low_carry_next, integral_low_sum}),
    .data_out    ({integral_low_carry, integral_low})
  );

  assign integral_high = {17{integral[31]}} + {product_integral[47], product_integral[47:32]}
                       + {16'b0, integral_low_carry};

  timekeeping_gated_register #(.WIDTH(32)) u_integral (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | (stage_valid[7] & ~stage_step[7])),
    .data_in     (servo_enable ? saturate({integral_high, integral_low}) : 32'b0),
    .data_out    (integral)
  );

  // correction, the proportional product plus the new integral
  logic [31:0] correction_low_sum;
  logic        correction_low_carry_next;
  logic [31:0] correction_low;
  logic        correction_low_carry;
  logic [16:0] correction_high;

  timekeeping_adder #(.WIDTH(32)) u_correction_adder (
    .left      (integral),
    .right     (product_proportional[31:0]),
    .carry_in  (1'b0),
    .sum       (correction_low_sum),
    .carry_out (correction_low_carry_next)
  );

  timekeeping_gated_register #(.WIDTH(33)) u_correction_low (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (stage_valid[8] & ~stage_step[8]),
    .data_in     ({correction_low_carry_next, correction_low_sum}),
    .data_out    ({correction_low_carry, correction_low})
  );

  assign correction_high = {17{integral[31]}} + {product_proportional[47], product_proportional[47:32]}
                         + {16'b0, correction_low_carry};

  timekeeping_gated_register #(.WIDTH(32)) u_correction (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | (stage_valid[9] & ~stage_step[9])),
    .data_in     (servo_enable ? saturate({correction_high, correction_low}) : 32'b0),
    .data_out    (correction)
  );

  // increment in use
  logic [39:0] corrected_increment;
  logic [39:0] corrected_increment_next;
  logic        unused_increment_carry;
  logic [39:0] increment;
  logic [39:0] average;

  timekeeping_adder #(.WIDTH(40)) u_increment_adder (
    .left      (nominal_increment),
    .right     ({{8{correction[31]}}, correction}),
    .carry_in  (1'b0),
    .sum       (corrected_increment_next),
    .carry_out (unused_increment_carry)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_increment <= RESET_INCREMENT;
      increment           <= RESET_INCREMENT;
    end else begin
      corrected_increment <= corrected_increment_next;
      increment           <= holdover ? average : corrected_increment;
    end
  end

  // Average increment, floor of one 256th of the difference. It follows the
  // nominal increment while the servo is disabled.
  logic [40:0] average_difference;
  logic        unused_difference_carry;
  logic [32:0] average_move;
  logic [7:0]  unused_average_fraction;
  logic [39:0] average_next;
  logic        unused_average_carry;

  timekeeping_adder #(.WIDTH(41)) u_difference_adder (
    .left      ({1'b0, increment}),
    .right     (~{1'b0, average}),
    .carry_in  (1'b1),
    .sum       (average_difference),
    .carry_out (unused_difference_carry)
  );

  assign unused_average_fraction = average_difference[7:0];

  timekeeping_gated_register #(.WIDTH(33)) u_average_move (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (stage_valid[12]),
    .data_in     (average_difference[40:8]),
    .data_out    (average_move)
  );

  timekeeping_adder #(.WIDTH(40)) u_average_adder (
    .left      (average),
    .right     ({{7{average_move[32]}}, average_move}),
    .carry_in  (1'b0),
    .sum       (average_next),
    .carry_out (unused_average_carry)
  );

  timekeeping_gated_register #(.WIDTH(40), .RESET_VALUE(RESET_INCREMENT)) u_average (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~servo_enable | stage_valid[13]),
    .data_in     (servo_enable ? average_next : nominal_increment),
    .data_out    (average)
  );

  // ==========================================================================
  // Time
  // ==========================================================================

  logic time_changed;

  time_accumulator #(.RESET_INCREMENT(RESET_INCREMENT)) u_time_accumulator (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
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
