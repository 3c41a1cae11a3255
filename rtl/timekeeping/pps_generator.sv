// ============================================================================
// pps_generator.sv: pulse per second and next-second divider
// ============================================================================

module pps_generator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [63:0] time_ns,
  input  logic        recompute,
  input  logic [15:0] pps_width,
  output logic        pps
);

  localparam logic [63:0] SECOND = 64'd1_000_000_000;

  typedef enum logic [2:0] {
    WAIT_SECOND,
    PULSE,
    DIVIDE,
    ALIGN,
    NEXT_SECOND,
    ARM
  } state_t;

  state_t      state;
  logic [63:0] target;
  logic        target_wrapped;
  logic [63:0] dividend;
  logic [29:0] remainder;
  logic [5:0]  iteration;

  // ==========================================================================
  // Compare and sums
  // ==========================================================================

  // Every sum has fixed operands and the state only picks among the results,
  // so no state decode lies ahead of an adder.
  //
  // A sum that carries out of 64 bits lies past the wrap of the count to zero:
  // target_wrapped marks it, and it is reached only once the count has wrapped.
  // Whole seconds below 2^64 end at 2^64 - 709,551,616 ns, so from there the
  // next second is the wrap itself, at count zero, and a pulse end, at most
  // 67,107,840 ns after a second, never carries.
  logic        reached;
  logic        time_reached;
  logic [63:0] unused_difference;
  logic [63:0] pulse_end;
  logic        unused_pulse_end_carry;
  logic [63:0] target_sum;
  logic        target_carry;
  logic [63:0] target_next_second;
  logic [63:0] dividend_sum;
  logic        dividend_carry;
  logic [63:0] dividend_next_second;
  logic [63:0] second_floor;
  logic        unused_floor_carry;

  timekeeping_adder #(.WIDTH(64)) u_compare (
    .left      (time_ns),
    .right     (~target),
    .carry_in  (1'b1),
    .sum       (unused_difference),
    .carry_out (time_reached)
  );

  // Before the wrap the count lies within a second of 2^64, with its top bit set.
  assign reached = time_reached && !(target_wrapped && time_ns[63]);

  timekeeping_adder #(.WIDTH(64)) u_pulse_end_adder (
    .left      (target),
    .right     ({38'b0, pps_width, 10'b0}),
    .carry_in  (1'b0),
    .sum       (pulse_end),
    .carry_out (unused_pulse_end_carry)
  );

  timekeeping_adder #(.WIDTH(64)) u_target_adder (
    .left      (target),
    .right     (SECOND),
    .carry_in  (1'b0),
    .sum       (target_sum),
    .carry_out (target_carry)
  );

  timekeeping_adder #(.WIDTH(64)) u_dividend_adder (
    .left      (dividend),
    .right     (SECOND),
    .carry_in  (1'b0),
    .sum       (dividend_sum),
    .carry_out (dividend_carry)
  );

  assign target_next_second   = target_carry ? 64'd0 : target_sum;
  assign dividend_next_second = dividend_carry ? 64'd0 : dividend_sum;

  timekeeping_adder #(.WIDTH(64)) u_floor_adder (
    .left      (dividend),
    .right     (~{34'b0, remainder}),
    .carry_in  (1'b1),
    .sum       (second_floor),
    .carry_out (unused_floor_carry)
  );

  // ==========================================================================
  // Remainder by one second, one bit a cycle
  // ==========================================================================

  logic [30:0] remainder_shifted;
  logic [29:0] remainder_reduced;
  logic        remainder_fits;

  assign remainder_shifted = {remainder, dividend[63]};
  assign remainder_reduced = remainder_shifted[29:0] - SECOND[29:0];
  assign remainder_fits    = (remainder_shifted >= SECOND[30:0]);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The dividend rotates through all 64 bits, so it holds the captured time
  // again when the remainder is complete. During a pulse it holds the second.
  logic        target_load;
  logic [63:0] target_next;
  logic        target_wrapped_next;
  logic        dividend_load;
  logic [63:0] dividend_next;

  always_comb begin
    target_load         = 1'b0;
    target_next         = target_next_second;
    target_wrapped_next = target_carry;
    dividend_load       = 1'b0;
    dividend_next       = {dividend[62:0], dividend[63]};
    if (recompute) begin
      dividend_load = 1'b1;
      dividend_next = time_ns;
    end else begin
      unique case (state)
        WAIT_SECOND: begin
          target_load         = reached;
          target_next         = pulse_end;
          target_wrapped_next = 1'b0;
          dividend_load       = reached;
          dividend_next       = target;
        end
        PULSE: begin
          target_load         = reached;
          target_next         = dividend_next_second;
          target_wrapped_next = dividend_carry;
        end
        DIVIDE:      dividend_load = 1'b1;
        ALIGN: begin
          target_load         = 1'b1;
          target_next         = second_floor;
          target_wrapped_next = 1'b0;
        end
        NEXT_SECOND: target_load   = 1'b1;
        ARM:         target_load   = reached;
        default: ;
      endcase
    end
  end

  timekeeping_gated_register #(.WIDTH(65), .RESET_VALUE({1'b0, SECOND})) u_target (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (target_load),
    .data_in     ({target_wrapped_next, target_next}),
    .data_out    ({target_wrapped, target})
  );

  timekeeping_gated_register #(.WIDTH(64)) u_dividend (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (dividend_load),
    .data_in     (dividend_next),
    .data_out    (dividend)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state     <= WAIT_SECOND;
      remainder <= '0;
      iteration <= '0;
      pps       <= 1'b0;
    end else if (recompute) begin
      state     <= DIVIDE;
      remainder <= '0;
      iteration <= '0;
      pps       <= 1'b0;
    end else begin
      unique case (state)
        WAIT_SECOND: begin
          if (reached) begin
            state <= PULSE;
            pps   <= 1'b1;
          end
        end
        PULSE: begin
          if (reached) begin
            state <= WAIT_SECOND;
            pps   <= 1'b0;
          end
        end
        DIVIDE: begin
          remainder <= remainder_fits ? remainder_reduced : remainder_shifted[29:0];
          iteration <= iteration + 6'd1;
          if (iteration == 6'd63) begin
            state <= ALIGN;
          end
        end
        ALIGN:       state <= NEXT_SECOND;
        NEXT_SECOND: state <= ARM;
        // A second that passed during the division is skipped, not pulsed late.
        ARM: begin
          if (!reached) begin
            state <= WAIT_SECOND;
          end
        end
        default: state <= WAIT_SECOND;
      endcase
    end
  end

endmodule
