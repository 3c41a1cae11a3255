// ============================================================================
// gray_to_binary.sv: log-depth Gray to binary conversion
// ============================================================================

module gray_to_binary #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  always_comb begin
    binary = gray;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
  end

endmodule
