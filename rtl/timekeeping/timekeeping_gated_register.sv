// ============================================================================
// timekeeping_gated_register.sv: register group behind one clock gate
// ============================================================================

module timekeeping_gated_register #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clock;

  // The gate stays open while reset is asserted, so the reset value is also
  // taken when reset_n is low from power-up and never falls.
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (load | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
