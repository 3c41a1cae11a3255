// ============================================================================
// time_accumulator.sv: 96-bit time count with step and load
// ============================================================================

module time_accumulator #(
  parameter logic [39:0] RESET_INCREMENT = 40'h07_84CF_E134
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic [39:0] increment,
  input  logic        step_valid,
  input  logic [31:0] step_value,
  input  logic        load_valid,
  input  logic [63:0] load_value,

  output logic [63:0] time_ns,
  output logic [31:0] time_fraction,
  output logic        time_changed
);

  // ==========================================================================
  // Addend
  // ==========================================================================

  // The addend is held from the step request until the step is applied, so
  // exactly four equal increments pass between the sampled time and the edge
  // that applies the step.
  logic [39:0] addend;
  logic        step_request;
  logic        step_low_valid;
  logic        step_high_valid;
  logic        addend_hold;

  assign addend_hold = step_valid | step_request | step_low_valid | step_high_valid;

  timekeeping_gated_register #(.WIDTH(40), .RESET_VALUE(RESET_INCREMENT)) u_addend (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (~addend_hold),
    .data_in     (increment),
    .data_out    (addend)
  );

  // ==========================================================================
  // Step preparation
  // ==========================================================================

  // The step and four times the addend form one delta, which is added to the
  // time of the cycle after the request in two 48-bit halves and applied on
  // the fifth edge after the request. A load in any of these cycles cancels
  // the step, because the load wins. Steps come at least six cycles apart, as
  // offset samples do.
  logic [32:0] step_delta;
  logic [32:0] step_delta_next;

  assign step_delta_next = {step_value[31], step_value} + {23'b0, addend[39:30]};

  timekeeping_gated_register #(.WIDTH(33)) u_step_delta (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (step_valid),
    .data_in     (step_delta_next),
    .data_out    (step_delta)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_request    <= 1'b0;
      step_low_valid  <= 1'b0;
      step_high_valid <= 1'b0;
    end else begin
      step_request    <= step_valid & ~load_valid;
      step_low_valid  <= step_request & ~load_valid;
      step_high_valid <= step_low_valid & ~load_valid;
    end
  end

  // lower 48 bits, time plus the delta
  logic [47:0] step_low_sum;
  logic        step_low_carry_next;
  logic [47:0] step_low;
  logic        step_low_carry;

  timekeeping_adder #(.WIDTH(48)) u_step_low_adder (
    .left      ({time_ns[15:0], time_fraction}),
    .right     ({step_delta[15:0], addend[29:0], 2'b0}),
    .carry_in  (1'b0),
    .sum       (step_low_sum),
    .carry_out (step_low_carry_next)
  );

  timekeeping_gated_register #(.WIDTH(49)) u_step_low (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (step_request),
    .data_in     ({step_low_carry_next, step_low_sum}),
    .data_out    ({step_low_carry, step_low})
  );

  // upper 48 bits, the time first and the sum in the next cycle
  logic [47:0] step_high;
  logic [47:0] step_high_sum;
  logic        unused_step_high_carry;

  timekeeping_adder #(.WIDTH(48)) u_step_high_adder (
    .left      (step_high),
    .right     ({{31{step_delta[32]}}, step_delta[32:16]}),
    .carry_in  (step_low_carry),
    .sum       (step_high_sum),
    .carry_out (unused_step_high_carry)
  );

  timekeeping_gated_register #(.WIDTH(48)) u_step_high (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (step_request | step_low_valid),
    .data_in     (step_request ? time_ns[63:16] : step_high_sum),
    .data_out    (step_high)
  );

  // ==========================================================================
  // Jump, a prepared step or a load
  // ==========================================================================

  // The load value comes from registers that no write changes before the
  // load is applied.
  logic        jump;
  logic        jump_load;
  logic [95:0] jump_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      jump      <= 1'b0;
      jump_load <= 1'b0;
    end else begin
      jump      <= load_valid | step_high_valid;
      jump_load <= load_valid;
    end
  end

  assign jump_value = jump_load ? {load_value, 32'b0} : {step_high, step_low};

  // ==========================================================================
  // Count
  // ==========================================================================

  // Only the lower 40 bits take the increment. The upper 56 bits advance by
  // the carry out of them, through an incrementer that runs alongside.
  logic [39:0] low_next;
  logic        low_carry;
  logic [55:0] upper_increment;
  logic        unused_upper_carry;
  logic [55:0] upper_next;

  timekeeping_adder #(.WIDTH(40)) u_low_adder (
    .left      ({time_ns[7:0], time_fraction}),
    .right     (addend),
    .carry_in  (1'b0),
    .sum       (low_next),
    .carry_out (low_carry)
  );

  timekeeping_adder #(.WIDTH(56)) u_upper_incrementer (
    .left      (time_ns[63:8]),
    .right     (56'b0),
    .carry_in  (1'b1),
    .sum       (upper_increment),
    .carry_out (unused_upper_carry)
  );

  assign upper_next = low_carry ? upper_increment : time_ns[63:8];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_ns       <= '0;
      time_fraction <= '0;
      time_changed  <= 1'b0;
    end else begin
      time_ns       <= jump ? jump_value[95:32] : {upper_next, low_next[39:32]};
      time_fraction <= jump ? jump_value[31:0] : low_next[31:0];
      time_changed  <= jump;
    end
  end

endmodule
