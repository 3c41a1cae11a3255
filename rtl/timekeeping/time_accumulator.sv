// ============================================================================
// time_accumulator.sv: 96-bit time count with step and load
// ============================================================================

module time_accumulator #(
  parameter logic [39:0] RESET_INCREMENT = 40'h07_84CF_E134
) (
  input  logic        clock,
  input  logic        reset_n,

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
  // Addend, formed one cycle ahead
  // ==========================================================================

  // A step adds its signed nanoseconds together with the increment. Only the
  // sign of the step reaches bits 95:64, so the upper word moves by -1, 0 or +1.
  logic [32:0] step_addend;
  logic [63:0] addend_low;
  logic        addend_negative;
  logic        step_pending;

  assign step_addend = {step_value[31], step_value} + {25'b0, increment[39:32]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      addend_low      <= {24'b0, RESET_INCREMENT};
      addend_negative <= 1'b0;
      step_pending    <= 1'b0;
    end else if (step_valid) begin
      addend_low      <= {step_addend[31:0], increment[31:0]};
      addend_negative <= step_addend[32];
      step_pending    <= 1'b1;
    end else begin
      addend_low      <= {24'b0, increment};
      addend_negative <= 1'b0;
      step_pending    <= 1'b0;
    end
  end

  // The load value comes from registers that no write changes before the
  // load is applied.
  logic load_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_valid;
    end
  end

  // ==========================================================================
  // Fraction and nanoseconds 31:0, Sklansky adders with carry select
  // ==========================================================================

  function automatic logic [32:0] prefix_add(input logic [31:0] left, input logic [31:0] right,
                                             input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [32:0] carry;
    propagate       = left ^ right;
    group_generate  = left & right;
    group_propagate = propagate;
    // Each level merges a bit in the upper half of its block with the last
    // bit of the lower half, which that level leaves untouched.
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 32; position++) begin
        if (((position >> level) & 1) == 1) begin
          group_generate[position]  = group_generate[position]
                                    | (group_propagate[position]
                                       & group_generate[((position >> level) << level) - 1]);
          group_propagate[position] = group_propagate[position]
                                    & group_propagate[((position >> level) << level) - 1];
        end
      end
    end
    carry[0] = carry_in;
    for (int position = 0; position < 32; position++) begin
      carry[position + 1] = group_generate[position] | (group_propagate[position] & carry_in);
    end
    return {carry[32], propagate ^ carry[31:0]};
  endfunction

  logic [32:0] fraction_sum;
  logic [32:0] middle_sum_without_carry;
  logic [32:0] middle_sum_with_carry;
  logic [31:0] middle_next;
  logic        middle_carry;

  // Both middle sums are formed while the fraction carry settles.
  assign fraction_sum             = prefix_add(time_fraction, addend_low[31:0], 1'b0);
  assign middle_sum_without_carry = prefix_add(time_ns[31:0], addend_low[63:32], 1'b0);
  assign middle_sum_with_carry    = prefix_add(time_ns[31:0], addend_low[63:32], 1'b1);
  assign middle_next              = fraction_sum[32] ? middle_sum_with_carry[31:0] : middle_sum_without_carry[31:0];
  assign middle_carry             = fraction_sum[32] ? middle_sum_with_carry[32] : middle_sum_without_carry[32];

  // ==========================================================================
  // Upper 32 bits, carry select
  // ==========================================================================

  logic [31:0] upper;
  logic [31:0] upper_increment;
  logic [31:0] upper_decrement;
  logic [31:0] upper_with_carry;
  logic [31:0] upper_without_carry;
  logic [31:0] upper_next;

  assign upper               = time_ns[63:32];
  assign upper_increment     = upper + 32'd1;
  assign upper_decrement     = upper - 32'd1;
  assign upper_with_carry    = addend_negative ? upper : upper_increment;
  assign upper_without_carry = addend_negative ? upper_decrement : upper;
  assign upper_next          = middle_carry ? upper_with_carry : upper_without_carry;

  // ==========================================================================
  // Time register
  // ==========================================================================

  logic [95:0] time_next;

  assign time_next = load_pending ? {load_value, 32'b0} : {upper_next, middle_next, fraction_sum[31:0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_ns       <= '0;
      time_fraction <= '0;
      time_changed  <= 1'b0;
    end else begin
      time_ns       <= time_next[95:32];
      time_fraction <= time_next[31:0];
      time_changed  <= load_pending | step_pending;
    end
  end

endmodule
