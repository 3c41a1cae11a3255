// ============================================================================
// link_delay.sv: probe samples, filtered delay and asymmetry per link
// ============================================================================

module link_delay (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        tick,

  // configuration
  input  logic [15:0] probe_enable,
  input  logic [15:0] probe_interval,
  input  logic        asymmetry_write,
  input  logic [3:0]  asymmetry_link,
  input  logic [15:0] asymmetry_value,

  // round-trip samples from stamping
  input  logic        sample_valid,
  input  logic [3:0]  sample_link,
  input  logic [31:0] sample_round_trip,

  // delay lookups
  input  logic        stamp_lookup_request,
  input  logic [3:0]  stamp_lookup_link,
  output logic        stamp_lookup_done,
  input  logic        register_lookup_request,
  input  logic [3:0]  register_lookup_link,
  output logic        register_lookup_done,
  output logic [32:0] lookup_delay,
  output logic [15:0] lookup_asymmetry,
  output logic [4:0]  lookup_samples,

  // probes
  output logic        probe_request,
  output logic [3:0]  probe_link,
  output logic [10:0] probe_sequence,
  input  logic        probe_taken,

  // memory test, registered at the partition boundary
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  input  logic        bist_inject,
  output logic        bist_fail
);

  localparam int LINKS = 16;

  typedef struct packed {
    logic [35:0] sum;
    logic [4:0]  count;
    logic [3:0]  index;
  } history_t;

  // ==========================================================================
  // Memory test window
  // ==========================================================================

  // The collar registers the enable once more, and the macro takes no access
  // in the cycle before or after its test enable changes, so functional
  // accesses stop one cycle early and resume two cycles late.
  logic test_enable_delayed;
  logic test_enable_late;
  logic test_window;
  logic test_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_enable_delayed <= 1'b0;
      test_enable_late    <= 1'b0;
    end else begin
      test_enable_delayed <= bist_enable;
      test_enable_late    <= test_enable_delayed;
    end
  end

  assign test_window = bist_enable | test_enable_delayed | test_enable_late;
  assign test_done   = test_enable_delayed & ~bist_enable;

  // ==========================================================================
  // Per-link history and asymmetry
  // ==========================================================================

  history_t    history   [LINKS];
  logic [15:0] asymmetry [LINKS];
  logic [LINKS-1:0] commit_link;
  history_t    engine;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    timekeeping_gated_register #(.WIDTH($bits(history_t))) u_history (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (commit_link[link] | test_done),
      .data_in     (test_done ? history_t'(0) : engine),
      .data_out    (history[link])
    );

    timekeeping_gated_register #(.WIDTH(16)) u_asymmetry (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (asymmetry_write && (asymmetry_link == 4'(link))),
      .data_in     (asymmetry_value),
      .data_out    (asymmetry[link])
    );
  end

  // ==========================================================================
  // Lookup port, stamping first, then samples, then registers
  // ==========================================================================

  logic        stamp_pending;
  logic [3:0]  stamp_pending_link;
  logic        register_pending;
  logic [3:0]  register_pending_link;
  logic        sample_pending;
  logic [3:0]  sample_pending_link;
  logic [31:0] sample_pending_round_trip;
  logic        engine_idle;
  logic        grant_stamp;
  logic        grant_sample;
  logic        grant_register;
  logic [3:0]  grant_link;

  assign grant_stamp    = stamp_pending;
  assign grant_sample   = ~stamp_pending & sample_pending & engine_idle & ~test_window;
  assign grant_register = ~stamp_pending & ~grant_sample & register_pending;
  assign grant_link     = grant_stamp  ? stamp_pending_link
                        : grant_sample ? sample_pending_link
                        : register_pending_link;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stamp_pending         <= 1'b0;
      stamp_pending_link    <= '0;
      register_pending      <= 1'b0;
      register_pending_link <= '0;
      sample_pending        <= 1'b0;
    end else begin
      if (stamp_lookup_request) begin
        stamp_pending      <= 1'b1;
        stamp_pending_link <= stamp_lookup_link;
      end else if (grant_stamp) begin
        stamp_pending      <= 1'b0;
      end

      if (register_lookup_request) begin
        register_pending      <= 1'b1;
        register_pending_link <= register_lookup_link;
      end else if (grant_register) begin
        register_pending      <= 1'b0;
      end

      // Samples that arrive while the memory test runs are not kept.
      if (test_window) begin
        sample_pending <= 1'b0;
      end else if (sample_valid) begin
        sample_pending <= 1'b1;
      end else if (grant_sample) begin
        sample_pending <= 1'b0;
      end
    end
  end

  timekeeping_gated_register #(.WIDTH(36)) u_sample_pending (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (sample_valid),
    .data_in     ({sample_link, sample_round_trip}),
    .data_out    ({sample_pending_link, sample_pending_round_trip})
  );

  // view of the granted link
  logic        view_valid;
  logic [1:0]  view_owner;
  history_t    view_history;
  logic [15:0] view_asymmetry;

  localparam logic [1:0] OWNER_STAMP    = 2'd0;
  localparam logic [1:0] OWNER_SAMPLE   = 2'd1;
  localparam logic [1:0] OWNER_REGISTER = 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      view_valid <= 1'b0;
      view_owner <= OWNER_STAMP;
    end else begin
      view_valid <= grant_stamp | grant_sample | grant_register;
      view_owner <= grant_stamp  ? OWNER_STAMP
                  : grant_sample ? OWNER_SAMPLE
                  : OWNER_REGISTER;
    end
  end

  timekeeping_gated_register #(.WIDTH($bits(history_t) + 16)) u_view (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (grant_stamp | grant_sample | grant_register),
    .data_in     ({history[grant_link], asymmetry[grant_link]}),
    .data_out    ({view_history, view_asymmetry})
  );

  // one-way delay, half the mean round trip plus the asymmetry
  logic [32:0] view_filtered;
  logic [32:0] view_delay;

  assign view_filtered = (view_history.count == 5'd16) ? {2'b0, view_history.sum[35:5]} : 33'd0;
  assign view_delay    = view_filtered + {{17{view_asymmetry[15]}}, view_asymmetry};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stamp_lookup_done    <= 1'b0;
      register_lookup_done <= 1'b0;
    end else begin
      stamp_lookup_done    <= view_valid && (view_owner == OWNER_STAMP);
      register_lookup_done <= view_valid && (view_owner == OWNER_REGISTER);
    end
  end

  timekeeping_gated_register #(.WIDTH(33 + 16 + 5)) u_lookup_result (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (view_valid && (view_owner != OWNER_SAMPLE)),
    .data_in     ({view_delay, view_asymmetry, view_history.count}),
    .data_out    ({lookup_delay, lookup_asymmetry, lookup_samples})
  );

  // ==========================================================================
  // Sample engine, evicted sample read, sum update and write-back
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_UPDATE,
    ENGINE_COMMIT
  } engine_state_t;

  engine_state_t engine_state;
  logic [3:0]    engine_link;
  logic [31:0]   engine_round_trip;
  logic [31:0]   read_data;
  logic [31:0]   read_data_q;
  logic [31:0]   evicted;

  assign engine_idle = (engine_state == ENGINE_IDLE);
  assign evicted     = (engine.count == 5'd16) ? read_data_q : 32'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_state <= ENGINE_IDLE;
    end else if (test_done) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      unique case (engine_state)
        ENGINE_IDLE:   engine_state <= grant_sample ? ENGINE_READ : ENGINE_IDLE;
        ENGINE_READ:   engine_state <= ENGINE_WAIT;
        ENGINE_WAIT:   engine_state <= ENGINE_UPDATE;
        ENGINE_UPDATE: engine_state <= ENGINE_COMMIT;
        ENGINE_COMMIT: engine_state <= ENGINE_IDLE;
        default:       engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  timekeeping_gated_register #(.WIDTH(36)) u_engine_sample (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (grant_sample),
    .data_in     ({sample_pending_link, sample_pending_round_trip}),
    .data_out    ({engine_link, engine_round_trip})
  );

  // The history is taken from the view, the new sample is added while the
  // evicted one is read, and the evicted one is taken off in the update.
  history_t    engine_next;
  logic        engine_load;
  logic [35:0] sum_with_sample;
  logic        unused_sample_carry;
  logic [35:0] sum_without_evicted;
  logic        unused_evicted_carry;

  assign engine_load = (engine_state == ENGINE_READ) | (engine_state == ENGINE_WAIT)
                     | (engine_state == ENGINE_UPDATE);

  timekeeping_adder #(.WIDTH(36)) u_sample_adder (
    .left      (engine.sum),
    .right     ({4'b0, engine_round_trip}),
    .carry_in  (1'b0),
    .sum       (sum_with_sample),
    .carry_out (unused_sample_carry)
  );

  timekeeping_adder #(.WIDTH(36)) u_evicted_adder (
    .left      (engine.sum),
    .right     (~{4'b0, evicted}),
    .carry_in  (1'b1),
    .sum       (sum_without_evicted),
    .carry_out (unused_evicted_carry)
  );

  always_comb begin
    engine_next = view_history;
    if (engine_state == ENGINE_WAIT) begin
      engine_next     = engine;
      engine_next.sum = sum_with_sample;
    end else if (engine_state == ENGINE_UPDATE) begin
      engine_next.sum   = sum_without_evicted;
      engine_next.count = (engine.count == 5'd16) ? 5'd16 : engine.count + 5'd1;
      engine_next.index = engine.index + 4'd1;
    end
  end

  timekeeping_gated_register #(.WIDTH($bits(history_t))) u_engine_history (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (engine_load),
    .data_in     (engine_next),
    .data_out    (engine)
  );

  always_comb begin
    commit_link = '0;
    if (engine_state == ENGINE_COMMIT) begin
      commit_link[engine_link] = 1'b1;
    end
  end

  // ==========================================================================
  // Sample memory and its collar
  // ==========================================================================

  logic       ram_read;
  logic       ram_write;
  logic [7:0] ram_address;
  logic [3:0] ram_index;

  // The write goes to the slot just read, before the index advances.
  assign ram_index   = (engine_state == ENGINE_READ) ? view_history.index : engine.index;
  assign ram_address = {engine_link, ram_index};
  assign ram_read    = (engine_state == ENGINE_READ) & ~test_window;
  assign ram_write   = (engine_state == ENGINE_UPDATE) & ~test_window;

  logic        macro_bist_enable;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [7:0]  macro_bist_address;
  logic [31:0] macro_bist_write_data;

  sram_1p_256x32 u_delay_ram (
    .clock           (clock),
    .write_enable    (ram_write),
    .read_enable     (ram_read),
    .address         (ram_address),
    .write_data      (engine_round_trip),
    .read_data       (read_data),
    .bist_enable     (macro_bist_enable),
    .bist_write      (macro_bist_write),
    .bist_read       (macro_bist_read),
    .bist_address    (macro_bist_address),
    .bist_write_data (macro_bist_write_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  bist_collar #(.WIDTH(32)) u_delay_collar (
    .clock                 (clock),
    .reset_n               (reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (bist_inject),
    .macro_bist_enable     (macro_bist_enable),
    .macro_bist_write      (macro_bist_write),
    .macro_bist_read       (macro_bist_read),
    .macro_bist_address    (macro_bist_address),
    .macro_bist_write_data (macro_bist_write_data),
    .read_data             (read_data_q),
    .fail                  (bist_fail)
  );

  // ==========================================================================
  // Probe scheduling
  // ==========================================================================

  probe_scheduler u_probe_scheduler (
    .clock          (clock),
    .reset_n        (reset_n),
    .tick           (tick),
    .probe_enable   (probe_enable),
    .probe_interval (probe_interval),
    .probe_request  (probe_request),
    .probe_link     (probe_link),
    .probe_sequence (probe_sequence),
    .probe_taken    (probe_taken)
  );

endmodule
