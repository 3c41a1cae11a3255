// ============================================================================
// gm_select.sv: grandmaster candidate table, ageing and ranking
// ============================================================================

module gm_select #(
  parameter int CANDIDATES = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        tick,
  input  logic [15:0] announce_timeout,

  // announces from stamping
  input  logic        announce_valid,
  input  logic [31:0] announce_identity,
  input  logic [7:0]  announce_accuracy,
  input  logic [7:0]  announce_class,
  input  logic [7:0]  announce_priority,
  input  logic [3:0]  announce_link,
  output logic        announce_drop,

  // selection
  output logic        gm_valid,
  output logic [31:0] gm_identity,
  output logic [3:0]  gm_link,
  output logic        gm_change
);

  localparam int LEVELS = $clog2(CANDIDATES);
  localparam int LEAVES = 1 << LEVELS;

  // rank key of priority, class, accuracy and identity, the lowest wins
  typedef struct packed {
    logic [55:0] key;
    logic [3:0]  link;
  } fields_t;

  typedef struct packed {
    logic        valid;
    logic [55:0] key;
    logic [3:0]  link;
  } rank_t;

  fields_t                  entry_fields [CANDIDATES];
  logic [CANDIDATES-1:0]    entry_valid;
  logic [15:0]              entry_age    [CANDIDATES];

  // ==========================================================================
  // Identity match and free entry
  // ==========================================================================

  fields_t               offer;
  logic                  offer_pending;
  logic [CANDIDATES-1:0] match;
  logic [CANDIDATES-1:0] free_entries;
  logic [CANDIDATES-1:0] free_lowest;
  logic [CANDIDATES-1:0] match_q;
  logic [CANDIDATES-1:0] free_lowest_q;
  logic                  any_match_q;
  logic                  any_free_q;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      match[index] = entry_valid[index] && (entry_fields[index].key[31:0] == announce_identity);
    end
  end

  assign free_entries = ~entry_valid;
  assign free_lowest  = free_entries & (~free_entries + 1'b1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offer_pending <= 1'b0;
      match_q       <= '0;
      free_lowest_q <= '0;
      any_match_q   <= 1'b0;
      any_free_q    <= 1'b0;
    end else begin
      offer_pending <= announce_valid;
      match_q       <= match;
      free_lowest_q <= free_lowest;
      any_match_q   <= |match;
      any_free_q    <= |free_entries;
    end
  end

  timekeeping_gated_register #(.WIDTH($bits(fields_t))) u_offer (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (announce_valid),
    .data_in     ({announce_priority, announce_class, announce_accuracy, announce_identity, announce_link}),
    .data_out    (offer)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [CANDIDATES-1:0] entry_write;

  assign entry_write = !offer_pending ? '0
                     : any_match_q    ? match_q
                     : any_free_q     ? free_lowest_q
                     : '0;

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_entry
    logic        expired;
    logic [16:0] state_next;

    timekeeping_gated_register #(.WIDTH($bits(fields_t))) u_fields (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (entry_write[index]),
      .data_in     (offer),
      .data_out    (entry_fields[index])
    );

    // An update in a tick cycle wins over the timeout and restarts the age.
    assign expired    = (entry_age[index] >= announce_timeout);
    assign state_next = entry_write[index]                  ? {1'b1, 16'd0}
                      : (entry_valid[index] && !expired)    ? {1'b1, entry_age[index] + 16'd1}
                      : 17'd0;

    timekeeping_gated_register #(.WIDTH(17)) u_state (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (entry_write[index] | tick),
      .data_in     (state_next),
      .data_out    ({entry_valid[index], entry_age[index]})
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      announce_drop <= 1'b0;
    end else begin
      announce_drop <= offer_pending & ~any_match_q & ~any_free_q;
    end
  end

  // ==========================================================================
  // Ranking tree, one register level per comparison
  // ==========================================================================

  rank_t leaf [LEAVES];
  rank_t node [1:LEAVES-1];
  rank_t pick [1:LEAVES-1];

  always_comb begin
    for (int index = 0; index < LEAVES; index++) begin
      leaf[index] = '0;
      if (index < CANDIDATES) begin
        leaf[index] = {entry_valid[index], entry_fields[index]};
      end
    end
  end

  // Node k takes children 2k and 2k+1. Children from LEAVES up are leaves.
  // The keys are compared by the carry out of a block adder.
  for (genvar index = 1; index < LEAVES; index++) begin : g_node
    rank_t       left;
    rank_t       right;
    logic        left_at_least;
    logic [55:0] unused_difference;

    if (index < LEAVES / 2) begin : g_inner
      assign left  = node[2 * index];
      assign right = node[2 * index + 1];
    end else begin : g_bottom
      assign left  = leaf[2 * index - LEAVES];
      assign right = leaf[2 * index + 1 - LEAVES];
    end

    timekeeping_adder #(.WIDTH(56)) u_compare (
      .left      (left.key),
      .right     (~right.key),
      .carry_in  (1'b1),
      .sum       (unused_difference),
      .carry_out (left_at_least)
    );

    assign pick[index] = (left.valid && (!right.valid || !left_at_least)) ? left : right;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 1; index < LEAVES; index++) begin
        node[index] <= '0;
      end
    end else begin
      for (int index = 1; index < LEAVES; index++) begin
        node[index] <= pick[index];
      end
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  // identity and link read zero while no grandmaster is selected
  assign gm_valid    = node[1].valid;
  assign gm_identity = node[1].valid ? node[1].key[31:0] : 32'd0;
  assign gm_link     = node[1].valid ? node[1].link : 4'd0;

  logic        previous_valid;
  logic [31:0] previous_identity;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid    <= 1'b0;
      previous_identity <= '0;
      gm_change         <= 1'b0;
    end else begin
      previous_valid    <= gm_valid;
      previous_identity <= gm_identity;
      gm_change         <= (gm_valid != previous_valid)
                         || (gm_valid && (gm_identity != previous_identity));
    end
  end

endmodule
