// ============================================================================
// memory_clock_switch_tb.sv: memory clock switches at rst_n and SPI starts
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Monitor of one switch
// ============================================================================

module memory_clock_monitor (
  input logic armed,
  input logic rst_n,
  input logic clock_core,
  input logic link_selected,
  input logic core_selected,
  input logic memory_clock,
  input logic bist_enable
);

  real minimum_width = 3.7;
  real release_time  = 0.0;
  real last_edge     = 0.0;
  real shortest      = 1.0e9;
  bit  overlap       = 1'b0;
  bit  overlap_edge  = 1'b0;
  int  enable_faults = 0;
  int  foreign_edges = 0;
  int  short_pulses  = 0;

  function automatic void clear();
    shortest      = 1.0e9;
    overlap       = 1'b0;
    overlap_edge  = 1'b0;
    enable_faults = 0;
    foreign_edges = 0;
    short_pulses  = 0;
  endfunction

  always @(posedge rst_n)
    release_time = $realtime;

  // break before make
  always @(link_selected or core_selected)
    if (armed && link_selected && core_selected)
      overlap = 1'b1;

  // as the RTL assertion samples it
  always @(posedge clock_core)
    if (armed && link_selected && core_selected)
      overlap_edge = 1'b1;

  // Pulses cut by rst_n or begun before its release are not the switch's doing.
  always @(memory_clock) begin
    real width;
    if (armed && rst_n && last_edge >= release_time) begin
      width = $realtime - last_edge;
      if (width < shortest)
        shortest = width;
      if (width < minimum_width)
        short_pulses++;
    end
    last_edge = $realtime;
  end

  // BIST commands only on clk_core alone
  always @(posedge bist_enable)
    if (armed && (link_selected || !core_selected))
      enable_faults++;

  always @(posedge link_selected)
    if (armed && bist_enable)
      enable_faults++;

  always @(memory_clock)
    if (armed && bist_enable && memory_clock !== clock_core)
      foreign_edges++;

endmodule

// ============================================================================
// Bench
// ============================================================================

module memory_clock_switch_tb;

  localparam int CORE       = 0;
  localparam int RX         = 1;
  localparam int TX         = 2;
  localparam int DONE_LIMIT = 8000;

  // ==========================================================================
  // Clock sources
  // ==========================================================================
  // A source stopped by clearing running halts at stop_level and restarts delay ns after
  // running is set again, which places its phase.
  real  period     [3] = '{7.518, 10.0, 10.0};
  real  delay      [3] = '{0.0, 0.0, 0.0};
  bit   running    [3] = '{1'b0, 1'b0, 1'b0};
  bit   stopped    [3] = '{1'b1, 1'b1, 1'b1};
  logic stop_level [3] = '{1'b0, 1'b0, 1'b0};
  logic clock      [3] = '{1'b0, 1'b0, 1'b0};

  for (genvar i = 0; i < 3; i++) begin : source
    initial begin
      forever begin
        wait (running[i]);
        stopped[i] = 1'b0;
        #(delay[i]);
        forever begin
          clock[i] = !clock[i];
          #(period[i] / 2.0);
          if (!running[i] && clock[i] == stop_level[i])
            break;
        end
        stopped[i] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Design, wired as in the chip
  // ==========================================================================
  logic rst_n         = 1'b1;
  logic test_mode     = 1'b0;
  logic rx_reset      = 1'b0;
  logic tx_reset      = 1'b0;
  logic start_request = 1'b0;
  logic armed         = 1'b0;

  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic spi_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic rx_port_reset_n;
  logic tx_port_reset_n;
  logic spi_reset_n;
  logic spi_frame_reset_n;
  logic rx_force_reset;
  logic tx_force_reset;

  clock_reset u_clock_reset (
    .clk_core          (clock[CORE]),
    .rx_clk            (clock[RX]),
    .tx_clk_in         (clock[TX]),
    .spi_sclk          (1'b0),
    .rst_n             (rst_n),
    .spi_cs_n          (1'b1),
    .test_mode         (test_mode),
    .rx_force_reset    (rx_force_reset),
    .tx_force_reset    (tx_force_reset),
    .core_clock        (core_clock),
    .rx_clock          (rx_clock),
    .tx_clock          (tx_clock),
    .spi_clock         (spi_clock),
    .core_reset_n      (core_reset_n),
    .rx_reset_n        (rx_reset_n),
    .tx_reset_n        (tx_reset_n),
    .rx_port_reset_n   (rx_port_reset_n),
    .tx_port_reset_n   (tx_port_reset_n),
    .spi_reset_n       (spi_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n)
  );

  logic rx_fifo_reset_n;
  logic tx_fifo_reset_n;
  logic mbist_reset_n;

  reset_stage u_rx_fifo_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_fifo_reset_n)
  );

  reset_stage u_tx_fifo_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_fifo_reset_n)
  );

  reset_stage u_mbist_reset (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (mbist_reset_n)
  );

  // memory clock switches
  logic memory_clock_select;
  logic rx_memory_clock;
  logic rx_link_selected;
  logic rx_core_selected;
  logic tx_memory_clock;
  logic tx_link_selected;
  logic tx_core_selected;

  clock_mux_glitch_free u_rx_memory_clock_mux (
    .clock_link    (rx_clock),
    .clock_core    (core_clock),
    .link_reset_n  (rx_port_reset_n),
    .core_reset_n  (core_reset_n),
    .select_core   (memory_clock_select),
    .link_held     (rx_force_reset),
    .test_mode     (test_mode),
    .clock_out     (rx_memory_clock),
    .link_selected (rx_link_selected),
    .core_selected (rx_core_selected)
  );

  clock_mux_glitch_free u_tx_memory_clock_mux (
    .clock_link    (tx_clock),
    .clock_core    (core_clock),
    .link_reset_n  (tx_port_reset_n),
    .core_reset_n  (core_reset_n),
    .select_core   (memory_clock_select),
    .link_held     (tx_force_reset),
    .test_mode     (test_mode),
    .clock_out     (tx_memory_clock),
    .link_selected (tx_link_selected),
    .core_selected (tx_core_selected)
  );

  // ingress port, the RX FIFO macro left out
  logic        mbist_busy;
  logic        rx_hold;
  logic        rx_in_reset;
  logic        rx_link_in_reset;
  logic        rx_link_locked;
  logic        rx_locked;
  logic        credits_ready;
  logic [7:0]  rx_write_pointer_gray;
  logic [7:0]  rx_read_pointer_gray;
  logic [2:0]  rx_commit_count_gray;
  logic [2:0]  rx_discard_count_gray;
  logic [31:0] rx_cycle_count_gray;
  logic [15:0] egress_credit_gray;
  logic [7:0]  ingress_credit_gray;

  link_rx u_link_rx (
    .rx_clock           (rx_clock),
    .memory_clock       (rx_memory_clock),
    .reset_n            (rx_reset_n),
    .port_reset_n       (rx_port_reset_n),
    .scan_en            (1'b0),
    .rx_data            (16'd0),
    .rx_valid           (1'b0),
    .rx_credit          (1'b0),
    .hold               (rx_hold),
    .link_selected      (rx_link_selected),
    .port_in_reset      (rx_link_in_reset),
    .locked             (rx_link_locked),
    .ram_write_enable   (),
    .ram_address        (),
    .ram_write_data     (),
    .ram_read_data      (32'd0),
    .ram_read_data_q    (),
    .read_pointer_gray  (rx_read_pointer_gray),
    .write_pointer_gray (rx_write_pointer_gray),
    .commit_count_gray  (rx_commit_count_gray),
    .discard_count_gray (rx_discard_count_gray),
    .cycle_count_gray   (rx_cycle_count_gray),
    .egress_credit_gray (egress_credit_gray)
  );

  rx_fifo_control u_rx_fifo_control (
    .clock              (core_clock),
    .reset_n            (rx_fifo_reset_n),
    .scan_en            (1'b0),
    .hold_request       (rx_reset || mbist_busy),
    .hold               (rx_hold),
    .force_reset        (rx_force_reset),
    .in_reset           (rx_in_reset),
    .credits_ready      (credits_ready),
    .locked             (rx_locked),
    .link_in_reset      (rx_link_in_reset),
    .link_locked        (rx_link_locked),
    .write_pointer_gray (rx_write_pointer_gray),
    .commit_count_gray  (rx_commit_count_gray),
    .discard_count_gray (rx_discard_count_gray),
    .cycle_count_gray   (rx_cycle_count_gray),
    .read_pointer_gray  (rx_read_pointer_gray),
    .credit_count_gray  (ingress_credit_gray),
    .ram_read_enable    (),
    .ram_address        (),
    .ram_read_data      (32'd0),
    .ram_read_data_q    (),
    .stream_valid       (),
    .stream_first       (),
    .stream_beat        (),
    .stream_arrival     (),
    .stream_stale       (),
    .stream_ready       (1'b0),
    .time_now           (64'd0),
    .stale_limit        (16'h0400),
    .commit_delta       (),
    .discard_delta      ()
  );

  // egress port, the TX FIFO macro left out
  logic        tx_hold;
  logic        tx_in_reset;
  logic        tx_link_in_reset;
  logic [7:0]  tx_write_pointer_gray;
  logic [7:0]  tx_read_pointer_gray;
  logic [31:0] tx_cycle_count_gray;
  logic [2:0]  tx_sent_count_gray;

  tx_fifo_control u_tx_fifo_control (
    .clock              (core_clock),
    .reset_n            (tx_fifo_reset_n),
    .scan_en            (1'b0),
    .hold_request       (tx_reset || mbist_busy),
    .hold               (tx_hold),
    .force_reset        (tx_force_reset),
    .in_reset           (tx_in_reset),
    .link_in_reset      (tx_link_in_reset),
    .read_pointer_gray  (tx_read_pointer_gray),
    .cycle_count_gray   (tx_cycle_count_gray),
    .sent_count_gray    (tx_sent_count_gray),
    .write_pointer_gray (tx_write_pointer_gray),
    .ram_write_enable   (),
    .ram_address        (),
    .ram_write_data     (),
    .ram_read_data      (32'd0),
    .ram_read_data_q    (),
    .stream_valid       (1'b0),
    .stream_first       (1'b0),
    .stream_beat        (16'd0),
    .stream_ready       (),
    .sent_delta         ()
  );

  link_tx u_link_tx (
    .tx_clock            (tx_clock),
    .memory_clock        (tx_memory_clock),
    .reset_n             (tx_reset_n),
    .port_reset_n        (tx_port_reset_n),
    .scan_en             (1'b0),
    .tx_data             (),
    .tx_valid            (),
    .tx_credit           (),
    .hold                (tx_hold),
    .link_selected       (tx_link_selected),
    .port_in_reset       (tx_link_in_reset),
    .ram_read_enable     (),
    .ram_address         (),
    .ram_read_data       (32'd0),
    .ram_read_data_q     (),
    .write_pointer_gray  (tx_write_pointer_gray),
    .read_pointer_gray   (tx_read_pointer_gray),
    .egress_credit_gray  (egress_credit_gray),
    .ingress_credit_gray (ingress_credit_gray),
    .cycle_count_gray    (tx_cycle_count_gray),
    .sent_count_gray     (tx_sent_count_gray)
  );

  // memory test sequencer
  logic        mbist_done;
  logic        mbist_refused;
  logic [15:0] mbist_cycles;
  logic        bist_enable;

  mbist_controller u_mbist_controller (
    .clock            (core_clock),
    .reset_n          (mbist_reset_n),
    .start_request    (start_request),
    .rx_in_reset      (rx_in_reset),
    .tx_in_reset      (tx_in_reset),
    .clock_select     (memory_clock_select),
    .rx_core_selected (rx_core_selected),
    .tx_core_selected (tx_core_selected),
    .fail             (7'd0),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .refused          (mbist_refused),
    .cycles           (mbist_cycles),
    .done_event       (),
    .fail_event       (),
    .refused_event    (),
    .bist_enable      (bist_enable),
    .bist_write       (),
    .bist_read        (),
    .bist_address     (),
    .bist_data        (),
    .bist_check       (),
    .bist_clear       (),
    .bist_port_b      ()
  );

  memory_clock_monitor u_rx_monitor (
    .armed         (armed),
    .rst_n         (rst_n),
    .clock_core    (core_clock),
    .link_selected (rx_link_selected),
    .core_selected (rx_core_selected),
    .memory_clock  (rx_memory_clock),
    .bist_enable   (bist_enable)
  );

  memory_clock_monitor u_tx_monitor (
    .armed         (armed),
    .rst_n         (rst_n),
    .clock_core    (core_clock),
    .link_selected (tx_link_selected),
    .core_selected (tx_core_selected),
    .memory_clock  (tx_memory_clock),
    .bist_enable   (bist_enable)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic real rand_real(input real low, input real high);
    return low + (high - low) * real'(rand32() % 1000000) / 1000000.0;
  endfunction

  // ==========================================================================
  // Counts per group of cases
  // ==========================================================================
  typedef struct {
    int  cases;
    int  overlaps;
    int  overlaps_at_edge;
    int  short_pulses;
    int  under_1ns;
    int  under_400ps;
    int  under_120ps;
    real shortest;
    int  enable_faults;
    int  foreign_edges;
    int  not_done;
    int  refused;
    int  not_resumed;
    int  cycles_low;
    int  cycles_high;
  } tally_t;

  tally_t tally;
  int     failed_groups = 0;
  int     total_cases   = 0;

  function automatic void tally_start();
    tally = '{cases: 0, overlaps: 0, overlaps_at_edge: 0, short_pulses: 0, under_1ns: 0, under_400ps: 0, under_120ps: 0,
              shortest: 1.0e9, enable_faults: 0, foreign_edges: 0, not_done: 0, refused: 0,
              not_resumed: 0, cycles_low: 65535, cycles_high: 0};
  endfunction

  function automatic real case_shortest();
    return (u_rx_monitor.shortest < u_tx_monitor.shortest) ? u_rx_monitor.shortest
                                                             : u_tx_monitor.shortest;
  endfunction

  function automatic void monitors_clear();
    real fastest;
    fastest = period[CORE];
    if (period[RX] < fastest)
      fastest = period[RX];
    if (period[TX] < fastest)
      fastest = period[TX];
    // edges sit on a 1 ps grid
    u_rx_monitor.minimum_width = fastest / 2.0 - 0.002;
    u_tx_monitor.minimum_width = fastest / 2.0 - 0.002;
    u_rx_monitor.clear();
    u_tx_monitor.clear();
  endfunction

  function automatic void case_end(input bit done_seen, input bit resumed);
    real shortest;
    shortest = case_shortest();
    tally.cases++;
    total_cases++;
    if (u_rx_monitor.overlap || u_tx_monitor.overlap)
      tally.overlaps++;
    if (u_rx_monitor.overlap_edge || u_tx_monitor.overlap_edge)
      tally.overlaps_at_edge++;
    if (u_rx_monitor.short_pulses + u_tx_monitor.short_pulses > 0)
      tally.short_pulses++;
    if (shortest < 1.0)
      tally.under_1ns++;
    if (shortest < 0.4)
      tally.under_400ps++;
    if (shortest < 0.12)
      tally.under_120ps++;
    if (shortest < tally.shortest)
      tally.shortest = shortest;
    if (u_rx_monitor.enable_faults + u_tx_monitor.enable_faults > 0)
      tally.enable_faults++;
    if (u_rx_monitor.foreign_edges + u_tx_monitor.foreign_edges > 0)
      tally.foreign_edges++;
    if (!done_seen)
      tally.not_done++;
    if (!resumed)
      tally.not_resumed++;
    if (done_seen && mbist_cycles < tally.cycles_low)
      tally.cycles_low = mbist_cycles;
    if (done_seen && mbist_cycles > tally.cycles_high)
      tally.cycles_high = mbist_cycles;
  endfunction

  function automatic void tally_header();
    $display("Cases with each miss per group; a short pulse is under half the fastest clock period,");
    $display("at-edge counts overlaps that a clk_core rising edge sees, as the RTL assertion does.");
    $display("%-34s %s", "group",
             $sformatf("%5s %7s %7s %6s %6s %6s %7s %8s %7s %7s %7s %7s %7s %9s", "cases", "both-on",
                       "at-edge", "short", "<1ns", "<0.4ns", "<0.12ns", "shortest", "bist-en", "foreign",
                       "no-done", "refused", "no-back", "cycles"));
  endfunction

  function automatic void tally_print(input string group);
    bit bad;
    bad = (tally.overlaps + tally.short_pulses + tally.enable_faults + tally.foreign_edges
           + tally.not_done + tally.refused + tally.not_resumed) > 0;
    // The numbers are formatted apart from the name, because the simulator carries the
    // left-justify flag of a %-s over to a later %d.
    $display("%-34s %s", group,
             $sformatf("%5d %7d %7d %6d %6d %6d %7d %8.3f %7d %7d %7d %7d %7d %5d-%0d%s", tally.cases,
                       tally.overlaps, tally.overlaps_at_edge, tally.short_pulses, tally.under_1ns,
                       tally.under_400ps, tally.under_120ps, tally.shortest, tally.enable_faults,
                       tally.foreign_edges, tally.not_done, tally.refused, tally.not_resumed,
                       tally.cycles_low, tally.cycles_high, bad ? "  MISS" : ""));
    if (bad)
      failed_groups++;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // rst_n falls, every clock halts and restarts at a random phase
  task automatic enter_reset();
    rst_n = 1'b0;
    #(rand_real(1.0, 20.0));
    foreach (running[i])
      running[i] = 1'b0;
    wait (stopped[CORE] && stopped[RX] && stopped[TX]);
    period[RX] = rand_real(9.9, 10.1);
    period[TX] = rand_real(9.9, 10.1);
    foreach (delay[i])
      delay[i] = rand_real(0.0, period[i]);
    foreach (running[i])
      running[i] = 1'b1;
    monitors_clear();
  endtask

  task automatic leave_reset();
    #(rand_real(60.0, 200.0));
    rst_n = 1'b1;
  endtask

  task automatic stop_clock(input int which);
    stop_level[which] = 1'(rand32() % 2);
    running[which] = 1'b0;
  endtask

  task automatic start_clock(input int which);
    delay[which] = rand_real(0.0, period[which]);
    running[which] = 1'b1;
  endtask

  task automatic wait_done(output bit done_seen);
    int count;
    count = 0;
    while (!mbist_done && count < DONE_LIMIT) begin
      @(posedge core_clock);
      count++;
    end
    done_seen = mbist_done;
  endtask

  // both links on their own clocks and both ports running again
  task automatic wait_resumed(output bit resumed);
    int count;
    count = 0;
    while (!(rx_link_selected && tx_link_selected && !rx_in_reset && !tx_in_reset)
           && count < 400) begin
      @(posedge core_clock);
      count++;
    end
    resumed = rx_link_selected && tx_link_selected && !rx_in_reset && !tx_in_reset;
  endtask

  task automatic restart_stopped_clocks();
    for (int i = RX; i <= TX; i++)
      if (!running[i]) begin
        #(rand_real(0.0, 300.0));
        start_clock(i);
      end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // rst_n with the given link clocks stopped; a stopped clock may start again after start_ns
  task automatic reset_case(input bit rx_stopped, input bit tx_stopped, input real start_ns = -1.0);
    bit done_seen;
    bit resumed;
    enter_reset();
    if (rx_stopped)
      stop_clock(RX);
    if (tx_stopped)
      stop_clock(TX);
    leave_reset();
    if (start_ns >= 0.0) begin
      #(start_ns);
      restart_stopped_clocks();
    end
    wait_done(done_seen);
    restart_stopped_clocks();
    wait_resumed(resumed);
    case_end(done_seen, resumed);
  endtask

  // a link clock stops after rst_n and may come back during the test
  task automatic stop_during_case(input real stop_ns, input real back_ns);
    bit done_seen;
    bit resumed;
    int which;
    which = (rand32() % 2 == 0) ? RX : TX;
    enter_reset();
    leave_reset();
    #(stop_ns);
    stop_clock(which);
    if (back_ns >= 0.0) begin
      #(back_ns);
      start_clock(which);
    end
    wait_done(done_seen);
    restart_stopped_clocks();
    wait_resumed(resumed);
    case_end(done_seen, resumed);
  endtask

  // rst_n during a test, then a whole test from the next release
  task automatic reset_in_test_case();
    bit done_seen;
    bit resumed;
    enter_reset();
    leave_reset();
    #(rand_real(0.0, 40000.0));
    enter_reset();
    leave_reset();
    wait_done(done_seen);
    wait_resumed(resumed);
    case_end(done_seen, resumed);
  endtask

  // The ports are held from the register bits, then the test is started as the CONTROL write
  // would start it. With release set, the same write lets the ports go.
  task automatic spi_case(input bit release_ports, input bit link_stopped);
    bit done_seen;
    bit resumed;
    int which;
    int count;
    which = (rand32() % 2 == 0) ? RX : TX;
    if (link_stopped)
      stop_clock(which);
    #(rand_real(0.0, 200.0));
    @(posedge core_clock);
    rx_reset <= 1'b1;
    tx_reset <= 1'b1;
    count = 0;
    while (!(rx_in_reset && tx_in_reset) && count < 400) begin
      @(posedge core_clock);
      count++;
    end
    #(rand_real(0.0, 300.0));
    monitors_clear();
    @(posedge core_clock);
    start_request <= 1'b1;
    if (release_ports) begin
      rx_reset <= 1'b0;
      tx_reset <= 1'b0;
    end
    @(posedge core_clock);
    start_request <= 1'b0;
    repeat (2)
      @(posedge core_clock);
    if (mbist_refused || !mbist_busy)
      tally.refused++;
    if (link_stopped && rand32() % 2 == 0) begin
      #(rand_real(0.0, 20000.0));
      start_clock(which);
    end
    wait_done(done_seen);
    @(posedge core_clock);
    rx_reset <= 1'b0;
    tx_reset <= 1'b0;
    restart_stopped_clocks();
    wait_resumed(resumed);
    case_end(done_seen, resumed);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    int unsigned seed;
    int          resets;

    if ($value$plusargs("seed=%d", seed) != 0 && seed != 0)
      rng_state = seed;
    if ($value$plusargs("resets=%d", resets) == 0)
      resets = 400;

    // rst_n falls once after time zero, so every asynchronous reset sees an edge
    #(1.0);
    enter_reset();
    armed = 1'b1;
    tally_header();

    tally_start();
    for (int n = 0; n < resets; n++)
      reset_case(1'b0, 1'b0);
    tally_print("rst_n, link clocks running");

    tally_start();
    for (int n = 0; n < 24; n++)
      reset_case(n % 3 != 1, n % 3 != 0);
    tally_print("rst_n, a link clock stopped");

    tally_start();
    for (int n = 0; n < 48; n++)
      reset_case(n % 3 != 1, n % 3 != 0, rand_real(0.0, 40.0 * period[CORE]));
    tally_print("rst_n, a link clock starting late");

    tally_start();
    for (int n = 0; n < 32; n++)
      stop_during_case(rand_real(0.0, 60.0 * period[CORE]), (n % 2 == 0) ? rand_real(0.0, 5000.0) : -1.0);
    for (int n = 0; n < 16; n++)
      stop_during_case(rand_real(60.0 * period[CORE], 38000.0), (n % 2 == 0) ? rand_real(0.0, 500.0) : -1.0);
    tally_print("a link clock stopping in the test");

    tally_start();
    for (int n = 0; n < 16; n++)
      reset_in_test_case();
    tally_print("rst_n in mid-test");

    tally_start();
    for (int n = 0; n < 48; n++)
      spi_case(n % 4 == 3, 1'b0);
    tally_print("SPI start, link clocks running");

    tally_start();
    for (int n = 0; n < 16; n++)
      spi_case(n % 4 == 3, 1'b1);
    tally_print("SPI start, a link clock stopped");

    if (failed_groups == 0)
      $display("clock_switch: PASS, %0d cases", total_cases);
    else
      $display("clock_switch: FAIL, %0d of 7 groups with misses", failed_groups);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    #(80.0e6);
    $display("clock_switch: FAIL, watchdog expired at %0.0f ns", $realtime);
    $finish;
  end

endmodule
