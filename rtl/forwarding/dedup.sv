// ============================================================================
// dedup.sv: per-channel sequence windows, read-compare-write
// ============================================================================

module dedup (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // beats from the partition input register
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [15:0] beat,

  input  logic        drop_enable,

  // verdict, one cycle per message
  output logic        verdict_valid,
  output logic        verdict_forward,
  output logic        busy,

  // memory test command bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  input  logic [1:0]  bist_inject,
  output logic [1:0]  bist_fail
);

  // window word: valid, head, one seen bit per sequence below the head
  localparam int SEEN_BITS = 52;
  localparam int HEAD_LSB  = 52;
  localparam int HEAD_MSB  = 62;
  localparam int VALID_BIT = 63;

  // distances as 11-bit two's complement, -52 is 1996
  localparam logic [10:0] RECENT_LIMIT = 11'd1996;
  localparam logic [10:0] NEAR_LIMIT   = 11'd52;

  // header in cycle 2 of the schedule, write-back due by cycle 8
  localparam logic [2:0] WRITE_BACK_LIMIT = 3'd6;

  // ==========================================================================
  // Window memories
  // ==========================================================================
  logic        window_read;
  logic        window_write_nominal;
  logic        window_write_redundant;
  logic [7:0]  window_address;
  logic [63:0] write_data_nominal;
  logic [63:0] write_data_redundant;
  logic [63:0] read_data_nominal;
  logic [63:0] read_data_redundant;
  logic [63:0] read_nominal;
  logic [63:0] read_redundant;

  logic        nominal_bist_enable;
  logic        nominal_bist_write;
  logic        nominal_bist_read;
  logic [7:0]  nominal_bist_address;
  logic [63:0] nominal_bist_write_data;
  logic        redundant_bist_enable;
  logic        redundant_bist_write;
  logic        redundant_bist_read;
  logic [7:0]  redundant_bist_address;
  logic [63:0] redundant_bist_write_data;

  sram_1p_256x64 u_window_ram_nominal (
    .clock           (clock),
    .write_enable    (window_write_nominal),
    .read_enable     (window_read),
    .address         (window_address),
    .write_data      (write_data_nominal),
    .read_data       (read_data_nominal),
    .bist_enable     (nominal_bist_enable),
    .bist_write      (nominal_bist_write),
    .bist_read       (nominal_bist_read),
    .bist_address    (nominal_bist_address),
    .bist_write_data (nominal_bist_write_data)
  );

  sram_1p_256x64 u_window_ram_redundant (
    .clock           (clock),
    .write_enable    (window_write_redundant),
    .read_enable     (window_read),
    .address         (window_address),
    .write_data      (write_data_redundant),
    .read_data       (read_data_redundant),
    .bist_enable     (redundant_bist_enable),
    .bist_write      (redundant_bist_write),
    .bist_read       (redundant_bist_read),
    .bist_address    (redundant_bist_address),
    .bist_write_data (redundant_bist_write_data)
  );

  // read data registers at the macro pins
  always_ff @(posedge clock) begin
    read_nominal   <= read_data_nominal;
    read_redundant <= read_data_redundant;
  end

  // ==========================================================================
  // Memory test collars
  // ==========================================================================
  bist_collar #(
    .WIDTH (64)
  ) u_window_collar_nominal (
    .clock                 (clock),
    .reset_n               (reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (bist_inject[0]),
    .macro_bist_enable     (nominal_bist_enable),
    .macro_bist_write      (nominal_bist_write),
    .macro_bist_read       (nominal_bist_read),
    .macro_bist_address    (nominal_bist_address),
    .macro_bist_write_data (nominal_bist_write_data),
    .read_data             (read_nominal),
    .fail                  (bist_fail[0])
  );

  bist_collar #(
    .WIDTH (64)
  ) u_window_collar_redundant (
    .clock                 (clock),
    .reset_n               (reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (bist_inject[1]),
    .macro_bist_enable     (redundant_bist_enable),
    .macro_bist_write      (redundant_bist_write),
    .macro_bist_read       (redundant_bist_read),
    .macro_bist_address    (redundant_bist_address),
    .macro_bist_write_data (redundant_bist_write_data),
    .read_data             (read_redundant),
    .fail                  (bist_fail[1])
  );

  // ==========================================================================
  // Cycle 2: header, both windows read at the channel
  // ==========================================================================
  logic       header;
  logic       lookup_valid;
  logic [7:0] lookup_channel;

  assign header = beat_valid & beat_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header;
    end
  end

  always_ff @(posedge clock) begin
    if (header) begin
      lookup_channel <= beat[15:8];
    end
  end

  // ==========================================================================
  // Cycle 3: plane and sequence from beat 1
  // ==========================================================================
  logic        sequence_take;
  logic        compare_valid;
  logic [7:0]  compare_channel;
  logic        compare_plane;
  logic [10:0] compare_sequence;

  // A message cut before its beat 1 leaves the windows alone.
  assign sequence_take = lookup_valid & beat_valid & !beat_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sequence_take;
    end
  end

  always_ff @(posedge clock) begin
    if (sequence_take) begin
      compare_channel  <= lookup_channel;
      compare_plane    <= beat[11];
      compare_sequence <= beat[10:0];
    end
  end

  // ==========================================================================
  // Cycle 4: distances to both heads
  // ==========================================================================
  logic [63:0] own_word;
  logic [63:0] other_word;
  logic [10:0] own_distance;
  logic [10:0] other_distance;

  assign own_word   = compare_plane ? read_redundant : read_nominal;
  assign other_word = compare_plane ? read_nominal : read_redundant;

  // Both planes' distances and classes are formed side by side, and the
  // plane bit selects only the finished results. With the plane selecting the
  // words ahead of the subtractors, its fanout to both 64-bit word muxes led
  // forwarding's worst path (-0.402 ns, compare_plane into update_own_recent,
  // sign-off run close-1).
  logic [10:0] nominal_distance;
  logic [10:0] redundant_distance;

  assign nominal_distance   = compare_sequence - read_nominal[HEAD_MSB:HEAD_LSB];
  assign redundant_distance = compare_sequence - read_redundant[HEAD_MSB:HEAD_LSB];

  // classes of one plane's distance: zero, recent, stale, near, far
  function automatic logic [4:0] distance_classes(input logic [10:0] distance);
    logic zero;
    logic recent;
    zero   = (distance == 11'd0);
    recent = (distance >= RECENT_LIMIT);
    return {zero,
            recent,
            distance[10] & !recent,
            !distance[10] & !zero & (distance <= NEAR_LIMIT),
            !distance[10] & (distance > NEAR_LIMIT)};
  endfunction

  logic [4:0] nominal_classes;
  logic [4:0] redundant_classes;

  assign nominal_classes   = distance_classes(nominal_distance);
  assign redundant_classes = distance_classes(redundant_distance);

  assign own_distance   = compare_plane ? redundant_distance : nominal_distance;
  assign other_distance = compare_plane ? nominal_distance : redundant_distance;

  // classes of the arriving plane
  logic own_zero;
  logic own_recent;
  logic own_stale;
  logic own_near;
  logic own_far;

  assign {own_zero, own_recent, own_stale, own_near, own_far} =
      compare_plane ? redundant_classes : nominal_classes;

  // classes of the other plane
  logic other_zero;
  logic other_recent;
  logic other_far;

  assign other_zero   = compare_plane ? nominal_classes[4] : redundant_classes[4];
  assign other_recent = compare_plane ? nominal_classes[3] : redundant_classes[3];
  assign other_far    = compare_plane ? nominal_classes[0] : redundant_classes[0];

  // update stage registers
  logic                 update_valid;
  logic [7:0]           update_channel;
  logic                 update_plane;
  logic [10:0]          update_sequence;
  logic [63:0]          update_own_word;
  logic [SEEN_BITS-1:0] update_other_seen;
  logic [5:0]           update_own_distance;
  logic [5:0]           update_other_distance;
  logic                 update_own_zero;
  logic                 update_own_recent;
  logic                 update_own_stale;
  logic                 update_own_near;
  logic                 update_own_far;
  logic                 update_other_valid;
  logic                 update_other_zero;
  logic                 update_other_recent;
  logic                 update_other_far;
  logic                 update_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  clock_gate u_gate_update (
    .clock       (clock),
    .enable      (compare_valid),
    .test_enable (scan_enable),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_channel        <= compare_channel;
    update_plane          <= compare_plane;
    update_sequence       <= compare_sequence;
    update_own_word       <= own_word;
    update_other_seen     <= other_word[SEEN_BITS-1:0];
    update_own_distance   <= own_distance[5:0];
    update_other_distance <= other_distance[5:0];
    update_own_zero       <= own_zero;
    update_own_recent     <= own_recent;
    update_own_stale      <= own_stale;
    update_own_near       <= own_near;
    update_own_far        <= own_far;
    update_other_valid    <= other_word[VALID_BIT];
    update_other_zero     <= other_zero;
    update_other_recent   <= other_recent;
    update_other_far      <= other_far;
  end

  // ==========================================================================
  // Cycle 5: verdict and new window
  // ==========================================================================
  logic                 own_valid;
  logic [10:0]          own_head;
  logic [SEEN_BITS-1:0] own_seen;
  logic [5:0]           own_index;
  logic [5:0]           other_index;
  logic [63:0]          own_seen_wide;
  logic [63:0]          other_seen_wide;
  logic                 own_has_seen;
  logic                 other_has_seen;
  logic                 duplicate;

  assign own_valid = update_own_word[VALID_BIT];
  assign own_head  = update_own_word[HEAD_MSB:HEAD_LSB];
  assign own_seen  = update_own_word[SEEN_BITS-1:0];

  // seen bit -d-1 is the inverted distance
  assign own_index       = ~update_own_distance;
  assign other_index     = ~update_other_distance;
  assign own_seen_wide   = {{(64-SEEN_BITS){1'b0}}, own_seen};
  assign other_seen_wide = {{(64-SEEN_BITS){1'b0}}, update_other_seen};

  assign own_has_seen   = own_valid & (update_own_zero | (update_own_recent & own_seen_wide[own_index]));
  assign other_has_seen = update_other_valid & (update_other_zero | (update_other_recent & other_seen_wide[other_index]));
  assign duplicate      = own_has_seen | other_has_seen | (own_valid & update_own_stale);

  // advance: old head enters as bit d-1, so the seen bits shift with a one below them
  logic [SEEN_BITS-1:0] advanced_seen;
  logic [SEEN_BITS-1:0] marked_seen;
  logic [SEEN_BITS-1:0] new_seen;
  logic [10:0]          new_head;

  assign advanced_seen = SEEN_BITS'(({own_seen, 1'b1} << update_own_distance) >> 1);
  assign marked_seen   = own_seen | ({{(SEEN_BITS-1){1'b0}}, 1'b1} << own_index);

  always_comb begin
    new_head = own_head;
    new_seen = own_seen;
    if (!own_valid) begin
      new_head = update_sequence;
      new_seen = '0;
    end else if (update_own_near) begin
      new_head = update_sequence;
      new_seen = advanced_seen;
    end else if (update_own_far) begin
      new_head = update_sequence;
      new_seen = '0;
    end else if (update_own_recent) begin
      new_seen = marked_seen;
    end
  end

  // ==========================================================================
  // Cycle 6: write-back
  // ==========================================================================
  logic        write_valid;
  logic        write_forward;
  logic        write_plane;
  logic        write_clear_other;
  logic [7:0]  write_channel;
  logic [62:0] write_word;
  logic        write_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid   <= 1'b0;
      write_forward <= 1'b0;
    end else begin
      write_valid   <= update_valid;
      write_forward <= !(drop_enable & duplicate);
    end
  end

  clock_gate u_gate_write (
    .clock       (clock),
    .enable      (update_valid),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_plane       <= update_plane;
    write_clear_other <= update_other_valid & update_other_far;
    write_channel     <= update_channel;
    write_word        <= {new_head, new_seen};
  end

  // The other plane is emptied by its valid bit alone, so both macros share one data register.
  assign window_write_nominal   = write_valid & (!write_plane | write_clear_other);
  assign window_write_redundant = write_valid & (write_plane | write_clear_other);
  assign write_data_nominal     = {!write_plane, write_word};
  assign write_data_redundant   = {write_plane, write_word};

  assign window_read    = header;
  assign window_address = write_valid ? write_channel : beat[15:8];

  assign verdict_valid   = write_valid;
  assign verdict_forward = write_forward;
  assign busy            = header | lookup_valid | compare_valid | update_valid | write_valid;

  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  logic [2:0] write_back_age;
  logic       window_write;
  logic       lookup_in_flight;

  assign window_write     = window_write_nominal | window_write_redundant;
  assign lookup_in_flight = lookup_valid | compare_valid | update_valid | write_valid;

  // The assertions hold from the first reset on, not on power-up contents.
  // Only assertions read the flag, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_back_age <= 3'd0;
    end else begin
      if (window_write) begin
        write_back_age <= 3'd0;
      end else if (sequence_take) begin
        write_back_age <= 3'd2;
      end else if (write_back_age != 3'd0) begin
        write_back_age <= write_back_age + 3'd1;
      end

      // write-back within six cycles of the header at the input register
      assert (!checks_armed || (write_back_age <= WRITE_BACK_LIMIT));

      // no header while a lookup is in flight, so no bypass is needed
      assert (!checks_armed || !(header && lookup_in_flight));
    end
  end

endmodule
