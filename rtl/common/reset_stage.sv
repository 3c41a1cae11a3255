// ============================================================================
// reset_stage.sv: one register stage of a synchronized reset
// ============================================================================

module reset_stage (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_q;

  // The input is already synchronous to clock, so every stage on it is
  // released in the same cycle.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  sg13g2_mux2_1 u_bypass (
    .A0 (stage_q),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
