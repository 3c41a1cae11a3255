// ============================================================================
// servo_multiplier.sv: signed by unsigned product, four bits a cycle
// ============================================================================

module servo_multiplier (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [47:0] product
);

  // operands
  logic [31:0] operand;

  timekeeping_gated_register #(.WIDTH(32)) u_operand (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (start),
    .data_in     (multiplicand),
    .data_out    (operand)
  );

  logic [15:0] digits;
  logic [2:0]  remaining;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      digits    <= '0;
      remaining <= '0;
    end else if (start) begin
      digits    <= multiplier;
      remaining <= 3'd4;
    end else if (remaining != 3'd0) begin
      digits    <= {4'b0, digits[15:4]};
      remaining <= remaining - 3'd1;
    end
  end

  // one digit of partial products
  logic [36:0] operand_wide;
  logic [36:0] term0;
  logic [36:0] term1;
  logic [36:0] term2;
  logic [36:0] term3;
  logic [32:0] high;
  logic [15:0] low;
  logic [36:0] sum;

  assign operand_wide = {{5{operand[31]}}, operand};
  assign term0        = digits[0] ? operand_wide               : '0;
  assign term1        = digits[1] ? {operand_wide[35:0], 1'b0} : '0;
  assign term2        = digits[2] ? {operand_wide[34:0], 2'b0} : '0;
  assign term3        = digits[3] ? {operand_wide[33:0], 3'b0} : '0;
  assign sum          = {{4{high[32]}}, high} + term0 + term1 + term2 + term3;

  // shift-right accumulation
  logic        accumulate;
  logic [48:0] accumulator_next;

  assign accumulate       = start | (remaining != 3'd0);
  assign accumulator_next = start ? '0 : {sum[36:4], sum[3:0], low[15:4]};

  timekeeping_gated_register #(.WIDTH(49)) u_accumulator (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (accumulate),
    .data_in     (accumulator_next),
    .data_out    ({high, low})
  );

  assign product = {high[31:0], low};

endmodule
