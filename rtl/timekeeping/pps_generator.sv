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
  logic [63:0] dividend;
  logic [29:0] remainder;
  logic [5:0]  iteration;

  // ==========================================================================
  // Shared compare and adder
  // ==========================================================================

  logic        reached;
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic [63:0] adder_sum;

  assign reached = (time_ns >= target);

  always_comb begin
    adder_a = target;
    adder_b = SECOND;
    unique case (state)
      WAIT_SECOND: adder_b = {38'b0, pps_width, 10'b0};
      PULSE:       adder_a = dividend;
      ALIGN: begin
        adder_a = dividend;
        adder_b = ~{34'b0, remainder};
      end
      default: ;
    endcase
  end

  assign adder_sum = adder_a + adder_b + {63'b0, (state == ALIGN)};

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
  logic        dividend_load;
  logic [63:0] dividend_next;

  always_comb begin
    target_load   = 1'b0;
    target_next   = adder_sum;
    dividend_load = 1'b0;
    dividend_next = {dividend[62:0], dividend[63]};
    if (recompute) begin
      dividend_load = 1'b1;
      dividend_next = time_ns;
    end else begin
      unique case (state)
        WAIT_SECOND: begin
          target_load   = reached;
          dividend_load = reached;
          dividend_next = target;
        end
        PULSE:       target_load   = reached;
        DIVIDE:      dividend_load = 1'b1;
        ALIGN:       target_load   = 1'b1;
        NEXT_SECOND: target_load   = 1'b1;
        ARM:         target_load   = reached;
        default: ;
      endcase
    end
  end

  timekeeping_gated_register #(.WIDTH(64), .RESET_VALUE(SECOND)) u_target (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (target_load),
    .data_in     (target_next),
    .data_out    (target)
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
