// ============================================================================
// tick_limits_tb.sv: announce timeout and probe interval at register limits
// ============================================================================

`timescale 1ns/1ps

module tick_limits_tb;

  localparam int TICK_SPACING  = 8;
  localparam int ERROR_PRINTS  = 20;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        clock            = 1'b0;
  logic        reset_n          = 1'b0;
  logic        tick             = 1'b0;
  logic [15:0] announce_timeout = 16'd24;
  logic        announce_valid   = 1'b0;
  logic [15:0] probe_enable     = '0;
  logic [15:0] probe_interval   = 16'd1;
  logic        probe_taken      = 1'b0;
  wire         announce_drop;
  wire         gm_valid;
  wire  [31:0] gm_identity;
  wire  [3:0]  gm_link;
  wire         gm_change;
  wire         probe_request;
  wire  [3:0]  probe_link;
  wire  [10:0] probe_sequence;

  gm_select #(.CANDIDATES(4)) u_gm_select (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .tick              (tick),
    .announce_timeout  (announce_timeout),
    .announce_valid    (announce_valid),
    .announce_identity (32'h0000_1111),
    .announce_accuracy (8'd10),
    .announce_class    (8'd5),
    .announce_priority (8'd3),
    .announce_link     (4'd1),
    .announce_drop     (announce_drop),
    .gm_valid          (gm_valid),
    .gm_identity       (gm_identity),
    .gm_link           (gm_link),
    .gm_change         (gm_change)
  );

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

  always #5.0 clock = ~clock;

  // ==========================================================================
  // Reporting and cycles
  // ==========================================================================

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %s", text);
  endfunction

  // Inputs change and outputs are read at the falling edge. Every probe request is taken in the
  // cycle after it is seen, as the stamping unit does at an idle output.
  int ticks;
  int requests;
  int request_ticks [$];

  task automatic cycle(input bit with_tick);
    tick = with_tick;
    probe_taken = probe_request;
    @(posedge clock);
    @(negedge clock);
    tick = 1'b0;
    if (with_tick)
      ticks++;
    if (probe_taken) begin
      requests++;
      request_ticks.push_back(ticks);
    end
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      cycle(1'b0);
  endtask

  task automatic tick_period();
    idle(TICK_SPACING - 1);
    cycle(1'b1);
  endtask

  task automatic unit_reset();
    reset_n = 1'b0;
    announce_valid = 1'b0;
    probe_enable = '0;
    #(22.0);
    @(negedge clock);
    reset_n = 1'b1;
    idle(4);
  endtask

  // ==========================================================================
  // Announce timeout
  // ==========================================================================

  // The entry must still be selected after tick ANNOUNCE_TIMEOUT and be freed after tick
  // ANNOUNCE_TIMEOUT + 1, counted from the announce.
  task automatic announce_case(input logic [15:0] timeout);
    int limit;
    int freed_tick;

    unit_reset();
    announce_timeout = timeout;
    announce_valid = 1'b1;
    cycle(1'b0);
    announce_valid = 1'b0;
    idle(TICK_SPACING);
    if (gm_valid !== 1'b1) begin
      error($sformatf("ANNOUNCE_TIMEOUT %04h: no grandmaster after the announce", timeout));
      return;
    end

    ticks = 0;
    freed_tick = -1;
    limit = int'(timeout) + 3;
    while (ticks <= limit && freed_tick < 0) begin
      cycle(1'b1);
      idle(TICK_SPACING - 1);
      if (gm_valid !== 1'b1)
        freed_tick = ticks;
    end
    if (freed_tick < 0)
      error($sformatf("ANNOUNCE_TIMEOUT %04h: grandmaster still selected %0d ticks after the announce",
                      timeout, ticks));
    else if (freed_tick != int'(timeout) + 1)
      error($sformatf("ANNOUNCE_TIMEOUT %04h: grandmaster freed at tick %0d after the announce, expected %0d",
                      timeout, freed_tick, int'(timeout) + 1));
    else
      $display("ANNOUNCE_TIMEOUT %04h: grandmaster freed at tick %0d", timeout, freed_tick);
  endtask

  // ==========================================================================
  // Probe interval
  // ==========================================================================

  // Probes come every PROBE_INTERVAL ticks, and PROBE_INTERVAL 0 acts as 1.
  task automatic probe_case(input logic [15:0] interval);
    int expected;
    int spacing;

    unit_reset();
    probe_interval = interval;
    probe_enable = 16'h0001;
    ticks = 0;
    requests = 0;
    request_ticks.delete();
    expected = (interval == 16'd0) ? 1 : int'(interval);
    while (requests < 3 && ticks <= 3 * expected + 2)
      tick_period();
    idle(TICK_SPACING);
    if (requests < 3) begin
      error($sformatf("PROBE_INTERVAL %04h: %0d probes in %0d ticks", interval, requests, ticks));
      return;
    end
    for (int k = 0; k < 3; k++) begin
      spacing = request_ticks[k] - ((k == 0) ? 0 : request_ticks[k - 1]);
      if (spacing != expected)
        error($sformatf("PROBE_INTERVAL %04h: probe %0d came %0d ticks after the %s, expected %0d",
                        interval, k, spacing, (k == 0) ? "reset" : "last one", expected));
    end
    $display("PROBE_INTERVAL %04h: probes at ticks %0d, %0d and %0d", interval, request_ticks[0],
             request_ticks[1], request_ticks[2]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    announce_case(16'd0);
    announce_case(16'd3);
    announce_case(16'hFFFE);
    announce_case(16'hFFFF);
    probe_case(16'd0);
    probe_case(16'd1);
    probe_case(16'd5);
    probe_case(16'hFFFF);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin : watchdog
    #(60.0e6);
    error("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
