// ============================================================================
// timekeeping_adder.sv: block carry-skip adder with carry in and out
// ============================================================================

module timekeeping_adder #(
  parameter int WIDTH = 32,
  parameter int BLOCK = 8
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // Every block adds on its own without a carry in. The carry into a block
  // passes only the block propagate term on its way up and reaches the block
  // sum through one AND and one XOR, so the depth grows with the number of
  // blocks rather than with the width.
  logic [BLOCKS:0] carry;

  assign carry[0] = carry_in;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int LOW  = block * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    logic [SIZE:0]   partial;
    logic            propagate;
    logic [SIZE-1:0] ones_below;

    assign partial   = {1'b0, left[LOW +: SIZE]} + {1'b0, right[LOW +: SIZE]};
    assign propagate = &(left[LOW +: SIZE] ^ right[LOW +: SIZE]);

    // partial sum bits below each position all one
    assign ones_below[0] = 1'b1;

    for (genvar position = 1; position < SIZE; position++) begin : g_ones
      assign ones_below[position] = &partial[position-1:0];
    end

    assign sum[LOW +: SIZE] = partial[SIZE-1:0] ^ (ones_below & {SIZE{carry[block]}});
    assign carry[block + 1] = partial[SIZE] | (propagate & carry[block]);
  end

  assign carry_out = carry[BLOCKS];

endmodule
