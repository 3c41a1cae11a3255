// ============================================================================
// clock_mux_glitch_free.sv: break-before-make switch from a link clock to clk_core
// ============================================================================

module clock_mux_glitch_free (
  input  logic clock_link,
  input  logic clock_core,
  input  logic link_reset_n,
  input  logic core_reset_n,
  input  logic select_core,
  input  logic link_held,
  input  logic test_mode,
  output logic clock_out,
  output logic link_selected,
  output logic core_selected
);

  // ==========================================================================
  // Select grant
  // ==========================================================================
  // A link side just out of its port reset may still act on samples taken before the select
  // rose. The select is therefore passed on only once the link side is seen running, or while
  // clk_core holds it in its port reset (link_held), which lasts until the select falls.
  logic select_granted;
  logic link_on_core;

  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      select_granted <= 1'b0;
    end else begin
      select_granted <= select_core && (select_granted || link_on_core || link_held);
    end
  end

  // ==========================================================================
  // Link side
  // ==========================================================================
  logic select_on_link;
  logic core_on_link;
  logic link_enable;

  // Reset holds the link side off, so the switch works with the link clock stopped.
  synchronizer #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_link_sync (
    .clock    (clock_link),
    .reset_n  (link_reset_n),
    .data_in  ({select_granted, core_selected}),
    .data_out ({select_on_link, core_on_link})
  );

  always_ff @(negedge clock_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_enable <= 1'b0;
    end else begin
      link_enable <= !select_on_link && !core_on_link;
    end
  end

  assign link_selected = link_enable;

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic core_enable;

  synchronizer u_core_sync (
    .clock    (clock_core),
    .reset_n  (core_reset_n),
    .data_in  (link_enable),
    .data_out (link_on_core)
  );

  always_ff @(negedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= select_granted && !link_on_core;
    end
  end

  assign core_selected = core_enable;

  // ==========================================================================
  // Break before make
  // ==========================================================================
  // The check holds from each side's first reset on, not on power-up contents.
  // Only the assertion reads the flags, so synthesis removes them.
  logic link_armed = 1'b0;
  logic core_armed = 1'b0;

  always_ff @(negedge clock_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_armed <= 1'b1;
    end else begin
      link_armed <= link_armed;
    end
  end

  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_armed <= 1'b1;
    end else begin
      core_armed <= core_armed;

      // never both clocks at once
      assert (!(link_armed && core_armed && link_enable && core_enable));
    end
  end

  // ==========================================================================
  // Gates and merge
  // ==========================================================================
  // The enables change only while their clock is low. An AND gate rather than a latch gate lets
  // the reset cut a link clock that stopped high.
  logic link_gated;
  logic core_gated;
  logic merged;

  sg13g2_and2_2 u_link_gate (
    .A (clock_link),
    .B (link_enable),
    .X (link_gated)
  );

  sg13g2_and2_2 u_core_gate (
    .A (clock_core),
    .B (core_enable),
    .X (core_gated)
  );

  sg13g2_or2_2 u_merge (
    .A (link_gated),
    .B (core_gated),
    .X (merged)
  );

  // scan shift runs from clk_core whatever the enables hold
  clock_mux u_test_mux (
    .clock_0   (merged),
    .clock_1   (clock_core),
    .select    (test_mode),
    .clock_out (clock_out)
  );

endmodule
