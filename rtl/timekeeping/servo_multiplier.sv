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

  // digits, most significant first
  logic [15:0] digits;
  logic [2:0]  remaining;
  logic        finish;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      digits    <= '0;
      remaining <= '0;
      finish    <= 1'b0;
    end else begin
      finish <= ~start & (remaining == 3'd1);
      if (start) begin
        digits    <= multiplier;
        remaining <= 3'd4;
      end else if (remaining != 3'd0) begin
        digits    <= {digits[11:0], 4'b0};
        remaining <= remaining - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Carry-save accumulation
  // ==========================================================================

  // The accumulator is kept as a sum and a carry vector, so a cycle is three
  // full-adder levels deep. Both vectors are shifted left by a digit, which
  // needs no sign handling modulo 2^48, and the product fits in 48 bits.
  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second,
                                           input logic [47:0] third);
    logic [46:0] majority;
    majority = (first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]);
    return {first ^ second ^ third, majority, 1'b0};
  endfunction

  logic [47:0] operand_wide;
  logic [47:0] term [4];
  logic [47:0] sum_vector;
  logic [47:0] carry_vector;
  logic [95:0] level_first;
  logic [95:0] level_second;
  logic [95:0] level_third;
  logic [95:0] level_fourth;

  assign operand_wide = {{16{operand[31]}}, operand};

  for (genvar position = 0; position < 4; position++) begin : g_term
    assign term[position] = digits[12 + position] ? operand_wide << position : 48'b0;
  end

  assign level_first  = compress({sum_vector[43:0], 4'b0}, {carry_vector[43:0], 4'b0}, term[0]);
  assign level_second = compress(term[1], term[2], term[3]);
  assign level_third  = compress(level_first[95:48], level_first[47:0], level_second[95:48]);
  assign level_fourth = compress(level_third[95:48], level_third[47:0], level_second[47:0]);

  timekeeping_gated_register #(.WIDTH(96)) u_vectors (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (start | (remaining != 3'd0)),
    .data_in     (start ? 96'b0 : level_fourth),
    .data_out    ({sum_vector, carry_vector})
  );

  // ==========================================================================
  // Final add
  // ==========================================================================

  logic [47:0] product_next;
  logic        unused_product_carry;

  timekeeping_adder #(.WIDTH(48)) u_product_adder (
    .left      (sum_vector),
    .right     (carry_vector),
    .carry_in  (1'b0),
    .sum       (product_next),
    .carry_out (unused_product_carry)
  );

  timekeeping_gated_register #(.WIDTH(48)) u_product (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (finish),
    .data_in     (product_next),
    .data_out    (product)
  );

endmodule
