// ============================================================================
// bench_tests.svh: the runs of the chip testbench
// ============================================================================

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  static task automatic background_traffic(input logic [7:0] channel, input int gap_low,
                                           input int gap_high);
    background_on = 1'b1;
    fork
      begin
        while (background_on) begin
          wait_queue_below(3);
          if (background_on)
            void'(push_fresh(channel, rand_range(gap_low, gap_high)));
        end
      end
    join_none
  endtask

  static task automatic poll_status(input int bit_index, input bit value, input string where);
    logic [15:0] status;
    real         t0;
    t0 = $realtime;
    do
      reg_read(REG_STATUS, status);
    while (status[bit_index] != value && $realtime - t0 < 50000.0);
    if (status[bit_index] != value)
      error($sformatf("%s: STATUS bit %0d stays %0d", where, bit_index, !value));
  endtask

  static task automatic wait_probes(input int link, input int count, input real timeout_ns);
    real t0;
    t0 = $realtime;
    while (probes_seen[link] < count && $realtime - t0 < timeout_ns)
      #(500.0);
    if (probes_seen[link] < count)
      error($sformatf("%0d probes to link %0d in %0.0f ns, expected %0d", probes_seen[link], link,
                      timeout_ns, count));
  endtask

  static function automatic void release_egress();
    egress_hold = 1'b0;
    egress_credit_pending = egress_credit_pending + egress_withheld;
    egress_withheld = 0;
  endfunction

  static task automatic hold_egress();
    egress_hold = 1'b1;
    while (egress_credit_pending > 0)
      #(20.0);
  endtask

  static task automatic wait_blocked(input real timeout_ns);
    real t0;
    t0 = $realtime;
    while (!(send_q.size() > 0 && ingress_credits == 0) && $realtime - t0 < timeout_ns)
      #(100.0);
  endtask

  // The egress is held until the TIME message has spent hold_ns in the RX FIFO. Its ingress
  // credit comes back when it leaves the RX FIFO, so the credit's time gives the residence.
  static task automatic hold_in_rx_fifo(input int id, input real hold_ns, input string where);
    commit_t c;
    bit      found;
    real     t0;
    real     residence;
    real     hold_cycles;

    found = 1'b0;
    t0 = $realtime;
    while (!found && $realtime - t0 < 50000.0) begin
      for (int k = time_commits.size() - 1; k >= 0 && !found; k--)
        if (time_commits[k].id == id) begin
          c = time_commits[k];
          found = 1'b1;
        end
      if (!found)
        #(50.0);
    end
    if (!found) begin
      error($sformatf("%s: TIME message not received", where));
      release_egress();
      return;
    end

    credit_watch_time = -1.0;
    credit_watch_number = c.credit_number;
    if (ingress_credits_returned >= c.credit_number)
      error($sformatf("%s: the TIME message left the RX FIFO before the egress was released", where));
    while ($realtime < c.t_arrival + hold_ns)
      #(100.0);
    if (credit_watch_time >= 0.0)
      error($sformatf("%s: the TIME message left the RX FIFO %0.0f ns after its arrival, egress held",
                      where, credit_watch_time - c.t_arrival));
    release_egress();

    t0 = $realtime;
    while (credit_watch_time < 0.0 && $realtime - t0 < 50000.0)
      #(50.0);
    credit_watch_number = -1;
    if (credit_watch_time < 0.0) begin
      error($sformatf("%s: no ingress credit for the TIME message after the release", where));
      return;
    end
    residence = (credit_watch_time - c.t_arrival) / rx_period;
    hold_cycles = hold_ns / rx_period;
    note($sformatf("%s: %0.0f rx_clk cycles in the RX FIFO", where, residence));
    if (residence < hold_cycles || residence > hold_cycles + 1000.0)
      error($sformatf("%s: %0.0f rx_clk cycles in the RX FIFO, expected %0.0f to %0.0f", where,
                      residence, hold_cycles, hold_cycles + 1000.0));
  endtask

  // ==========================================================================
  // workload: mixed traffic, time, announces, probes and the dedup figure
  // ==========================================================================

  static task automatic test_workload();
    logic [15:0] words [0:3];
    real         ratio;

    watchdog_ns = 600000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup(1'b1);

    reg_write(REG_ANNOUNCE_TIMEOUT, 16'd64);
    reg_write(REG_TIME_DESTINATIONS, 16'h0044);
    reg_write(REG_PROBE_CHANNEL, 16'h00E0);
    reg_write(REG_PROBE_INTERVAL, 16'd4);
    responder_on[3] = 1'b1;
    responder_delay[3] = 250.0;
    responder_turnaround[3] = 120;
    responder_on[4] = 1'b1;
    responder_delay[4] = 600.0;
    responder_turnaround[4] = 40;
    reg_write(REG_PROBE_ENABLE, 16'h0018);
    reg_write(REG_TK_CONTROL, 16'h0001);
    reg_write(REG_IRQ_ENABLE, 16'h000F);
    reg_write(REG_TK_IRQ_ENABLE, 16'h001F);

    generate_traffic(700, 8'h10, 8, 60, 3, 40, 1, 60);
    wait_drain("workload traffic");
    reg_write(REG_PROBE_ENABLE, 16'h0000);
    #(3000.0);
    wait_drain("workload probes");
    check_counters("workload");
    check_ingress_full("workload");

    // Backlog for the duplicate drop figure: pairs of copies, so the egress keeps up once it
    // runs. The counters are cleared while the backlog is held, so every counted message
    // waited for the unit.
    hold_egress();
    for (int n = 0; n < 150; n++) begin
      logic [7:0]  channel;
      logic [10:0] s;
      channel = 8'h30 + 8'(n % 4);
      s = next_seq[channel];
      next_seq[channel] = next_seq[channel] + 11'd1;
      void'(push_data(channel, 1'b0, s));
      void'(push_data(channel, 1'b1, s));
    end
    wait_blocked(20000.0);
    #(2000.0);
    reg_write(REG_DEDUP_CONTROL, 16'h0013);
    release_egress();
    wait_drain("dedup backlog");
    reg_read(REG_DEDUP_MESSAGES, words[0]);
    reg_read(REG_DEDUP_MESSAGES_H, words[1]);
    reg_read(REG_DEDUP_CYCLES, words[2]);
    reg_read(REG_DEDUP_CYCLES_H, words[3]);
    if ({words[1], words[0]} == 32'd0)
      error("DEDUP_MESSAGES is 0 after the backlog");
    else begin
      ratio = real'({words[3], words[2]}) / real'({words[1], words[0]});
      $display("FIGURE dedup_cycles_per_msg %0.3f", ratio);
      note($sformatf("duplicate drop: %0d messages in %0d cycles", {words[1], words[0]}, {words[3], words[2]}));
      // one message's cycles are allowed on top for the clear
      if ({words[3], words[2]} > 32'd8 * ({words[1], words[0]} + 32'd1))
        error($sformatf("duplicate drop takes %0.3f cycles per message, more than 8", ratio));
      if ({words[1], words[0]} < 32'd100)
        error($sformatf("only %0d messages counted after the backlog", {words[1], words[0]}));
    end

    check_egress_balance("workload");
    check_ingress_full("workload end");
  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic
  // ==========================================================================

  static task automatic check_reset_values();
    reg_check(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after rst_n");
    reg_check(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
    reg_check(REG_MBIST_INJECT, 16'h0000, "MBIST_INJECT after rst_n");
    reg_check(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after rst_n");
    reg_check(REG_RX_MESSAGES, 16'h0000, "RX_MESSAGES after rst_n");
    reg_check(REG_RX_DISCARDS, 16'h0000, "RX_DISCARDS after rst_n");
    reg_check(REG_TX_MESSAGES, 16'h0000, "TX_MESSAGES after rst_n");
    reg_check(REG_STALE_LIMIT, 16'h0400, "STALE_LIMIT after rst_n");
    reg_check(REG_DEDUP_CONTROL, 16'h0003, "DEDUP_CONTROL after rst_n");
    reg_check(REG_ACCEPTED, 16'h0000, "ACCEPTED after rst_n");
    reg_check(REG_DROPPED, 16'h0000, "DROPPED after rst_n");
    reg_check(REG_LOG_WRITE_INDEX, 16'h0000, "LOG_WRITE_INDEX after rst_n");
    reg_check(REG_LOG_COUNT, 16'h0000, "LOG_COUNT after rst_n");
    reg_check(REG_LOG_SELECT, 16'h0000, "LOG_SELECT after rst_n");
    reg_check(REG_TK_CONTROL, 16'h0000, "TK_CONTROL after rst_n");
    reg_check(REG_TK_STATUS, 16'h0001, "TK_STATUS after rst_n");
    reg_check(REG_TK_IRQ_STATUS, 16'h0000, "TK IRQ_STATUS after rst_n");
    reg_check(REG_TK_IRQ_ENABLE, 16'h0000, "TK IRQ_ENABLE after rst_n");
    reg_check(REG_TIME_SET0, 16'h0000, "TIME_SET0 after rst_n");
    reg_check(REG_TIME_SET0 + 7'd3, 16'h0000, "TIME_SET3 after rst_n");
    reg_check(REG_NOMINAL_INC0, 16'hE134, "NOMINAL_INC0 after rst_n");
    reg_check(REG_NOMINAL_INC0 + 7'd1, 16'h84CF, "NOMINAL_INC1 after rst_n");
    reg_check(REG_NOMINAL_INC0 + 7'd2, 16'h0007, "NOMINAL_INC2 after rst_n");
    reg_check(REG_SERVO_KP, 16'h0400, "SERVO_KP after rst_n");
    reg_check(REG_SERVO_KI, 16'h0010, "SERVO_KI after rst_n");
    reg_check(REG_STEP_THRESHOLD, 16'h2710, "STEP_THRESHOLD after rst_n");
    reg_check(REG_HOLDOVER_TIMEOUT, 16'h0400, "HOLDOVER_TIMEOUT after rst_n");
    reg_check(REG_ANNOUNCE_TIMEOUT, 16'h0800, "ANNOUNCE_TIMEOUT after rst_n");
    reg_check(REG_PROBE_ENABLE, 16'h0000, "PROBE_ENABLE after rst_n");
    reg_check(REG_PROBE_INTERVAL, 16'h0100, "PROBE_INTERVAL after rst_n");
    reg_check(REG_PROBE_CHANNEL, 16'h00FF, "PROBE_CHANNEL after rst_n");
    reg_check(REG_TIME_DESTINATIONS, 16'h0000, "TIME_DESTINATIONS after rst_n");
    reg_check(REG_LINK_SELECT, 16'h0000, "LINK_SELECT after rst_n");
    reg_check(REG_LINK_DELAY, 16'h0000, "LINK_DELAY after rst_n");
    reg_check(REG_LINK_ASYMMETRY, 16'h0000, "LINK_ASYMMETRY after rst_n");
    reg_check(REG_LINK_SAMPLES, 16'h0000, "LINK_SAMPLES after rst_n");
    reg_check(REG_GM_STATUS, 16'h0000, "GM_STATUS after rst_n");
    reg_check(REG_OFFSET, 16'h0000, "OFFSET after rst_n");
    reg_check(REG_STALE_COUNT, 16'h0000, "STALE_COUNT after rst_n");
    reg_check(REG_PPS_WIDTH, 16'h0064, "PPS_WIDTH after rst_n");
    reg_check(REG_SAMPLE_DISCARDS, 16'h0000, "SAMPLE_DISCARDS after rst_n");
    reg_check(REG_ANNOUNCE_DROPS, 16'h0000, "ANNOUNCE_DROPS after rst_n");
    reg_check(7'h1F, 16'h0000, "unused address 1F");
    reg_write(REG_ID, 16'h1234);
    reg_check(REG_ID, 16'h4B31, "ID after a write");
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 16'hFFFF);
      reg_check(unused_addresses[i], 16'h0000, "unused address after a write");
    end
    if (holdover !== 1'b1)
      error("holdover low after rst_n");
  endtask

  // bits not listed read 0, and write-only bits read 0
  static task automatic check_register_bits();
    reg_write(REG_LOG_SELECT, 16'hFFFF);
    reg_check(REG_LOG_SELECT, 16'h00FF, "LOG_SELECT written with ones");
    reg_write(REG_LOG_SELECT, 16'h0000);
    reg_write(REG_PROBE_CHANNEL, 16'hFFFF);
    reg_check(REG_PROBE_CHANNEL, 16'h00FF, "PROBE_CHANNEL written with ones");
    reg_write(REG_LINK_SELECT, 16'hFFFF);
    reg_check(REG_LINK_SELECT, 16'h000F, "LINK_SELECT written with ones");
    reg_write(REG_LINK_SELECT, 16'h0000);
    reg_write(REG_MBIST_INJECT, 16'hFFFF);
    reg_check(REG_MBIST_INJECT, 16'h007F, "MBIST_INJECT written with ones");
    reg_write(REG_MBIST_INJECT, 16'h0000);
    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
    reg_check(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE written with ones");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_write(REG_TK_IRQ_ENABLE, 16'hFFFF);
    reg_check(REG_TK_IRQ_ENABLE, 16'h001F, "TK IRQ_ENABLE written with ones");
    reg_write(REG_TK_IRQ_ENABLE, 16'h0000);
    reg_write(REG_DEDUP_CONTROL, 16'hFFEF);
    reg_check(REG_DEDUP_CONTROL, 16'h0003, "DEDUP_CONTROL written with ones");
    reg_write(REG_NOMINAL_INC0 + 7'd2, 16'hFF07);
    reg_check(REG_NOMINAL_INC0 + 7'd2, 16'h0007, "NOMINAL_INC2 written with ones above bit 7");
    reg_check(REG_STATUS, 16'h0000, "STATUS bits above 3", 16'hFFF0);
    reg_check(REG_MBIST_STATUS, 16'h0000, "MBIST_STATUS unlisted bits", 16'hF880);
    reg_check(REG_LOG_WRITE_INDEX, 16'h0000, "LOG_WRITE_INDEX bits above 7", 16'hFF00);
    reg_check(REG_TK_STATUS, 16'h0000, "TK_STATUS bits above 2", 16'hFFF8);
    reg_check(REG_GM_STATUS, 16'h0000, "GM_STATUS bits 14 to 4", 16'h7FF0);
  endtask

  // Every read-write register takes a value of its own, in rising and then in falling address
  // order, and a write to any other address changes none of them.
  static task automatic check_register_writes();
    logic [6:0]  address [0:25] = '{7'h01, 7'h05, 7'h07, 7'h0B, 7'h20, 7'h2A, 7'h40, 7'h43, 7'h48,
                                    7'h49, 7'h4A, 7'h4B, 7'h4C, 7'h4D, 7'h4E, 7'h4F, 7'h50, 7'h51,
                                    7'h52, 7'h53, 7'h54, 7'h55, 7'h56, 7'h57, 7'h58, 7'h63};
    logic [15:0] value   [0:25] = '{16'h0000, 16'h0055, 16'h0005, 16'h0123, 16'h0003, 16'h00A7,
                                    16'h0000, 16'h0012, 16'h1357, 16'h2468, 16'h0BCD, 16'h0EF0,
                                    16'hE134, 16'h84CF, 16'h0007, 16'h3C21, 16'h0A1B, 16'h2B2C,
                                    16'h0321, 16'h0654, 16'h0000, 16'h1F2E, 16'h00C7, 16'h4321,
                                    16'h0009, 16'h0033};
    logic [15:0] mask    [0:25] = '{16'h0003, 16'h007F, 16'h000F, 16'hFFFF, 16'h0003, 16'h00FF,
                                    16'h0001, 16'h001F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                    16'hFFFF, 16'hFFFF, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                    16'hFFFF, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h00FF, 16'hFFFF,
                                    16'h000F, 16'hFFFF};
    logic [15:0] reset   [0:25] = '{16'h0000, 16'h0000, 16'h0000, 16'h0400, 16'h0003, 16'h0000,
                                    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                    16'hE134, 16'h84CF, 16'h0007, 16'h0400, 16'h0010, 16'h2710,
                                    16'h0400, 16'h0800, 16'h0000, 16'h0100, 16'h00FF, 16'h0000,
                                    16'h0000, 16'h0064};
    // bits whose value would disturb the run are written as they are
    logic [15:0] flip    [0:25] = '{16'h0000, 16'h007F, 16'h000F, 16'h0FFF, 16'h0000, 16'h00FF,
                                    16'h0000, 16'h001F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                    16'h0000, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                    16'hFFFF, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h00FF, 16'hFFFF,
                                    16'h000F, 16'h00FF};
    bit          listed;
    int          k;

    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 26; n++) begin
        k = (pass == 0) ? n : 25 - n;
        reg_write(address[k], value[k] ^ (pass == 0 ? 16'h0000 : flip[k]));
      end
      if (pass == 0) begin
        reg_write(REG_LINK_ASYMMETRY, 16'h7E5D);
        for (int a = 0; a < 128; a++) begin
          listed = (7'(a) == REG_LINK_ASYMMETRY);
          foreach (address[i])
            if (address[i] == 7'(a))
              listed = 1'b1;
          if (!listed)
            reg_write(7'(a), (7'(a) == REG_IRQ_STATUS || 7'(a) == REG_TK_IRQ_STATUS) ? 16'h0000 :
                             {9'h0B4, 7'(a)});
        end
      end
      for (int i = 0; i < 26; i++)
        reg_check(address[i], value[i] ^ (pass == 0 ? 16'h0000 : flip[i]),
                  $sformatf("register %02h after writes to the others", address[i]), mask[i]);
    end
    reg_write(REG_LINK_SELECT, 16'h0009);
    reg_check(REG_LINK_ASYMMETRY, 16'h7E5D, "LINK_ASYMMETRY of link 9 after writes to the others");
    reg_write(REG_LINK_ASYMMETRY, 16'h0000);
    for (int i = 0; i < 26; i++)
      reg_write(address[i], reset[i]);
  endtask

  static task automatic test_resets();
    logic [15:0] unused;
    logic [15:0] value;
    int          returned;
    real         t_release;

    watchdog_ns = 1200000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    background_traffic(8'h40, 6, 14);
    #(4000.0);

    // ingress port reset, with a burst sent while the port is held
    open_window(CLASS_OPTIONAL, $realtime - 2000.0);
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, "ingress port reset");
    close_window(spi_edge_time[16]);
    open_window(CLASS_ABSENT, spi_edge_time[16]);
    returned = ingress_credits_returned;
    for (int n = 0; n < 10; n++)
      void'(push_fresh(8'h41));
    #(3000.0);
    if (ingress_credits_returned != returned)
      error($sformatf("%0d ingress credits returned while the ingress port is in reset",
                      ingress_credits_returned - returned));
    t_release = $realtime;
    close_window(t_release);
    open_window(CLASS_OPTIONAL, t_release);
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, "ingress port release");
    close_window(spi_edge_time[16]);
    reg_write(REG_LOG_SELECT, 16'h0033);
    reg_check(REG_LOG_SELECT, 16'h0033, "first access after the ingress port reset");
    #(5000.0);
    background_on = 1'b0;
    wait_drain("ingress port reset");
    check_ingress_full("ingress port reset");

    // ingress port reset with the RX FIFO part full: the flushed messages never appear
    hold_egress();
    open_window(CLASS_OPTIONAL, $realtime);
    for (int n = 0; n < 90; n++)
      void'(push_fresh(8'h46));
    wait_blocked(20000.0);
    #(2000.0);
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, "ingress port reset with a full RX FIFO");
    close_window(spi_edge_time[16]);
    open_window(CLASS_ABSENT, spi_edge_time[16]);
    release_egress();
    #(3000.0);
    t_release = $realtime;
    close_window(t_release);
    open_window(CLASS_OPTIONAL, t_release);
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, "ingress port release");
    close_window(spi_edge_time[16]);
    for (int n = 0; n < 10; n++)
      void'(push_fresh(8'h47));
    wait_drain("ingress port reset with a full RX FIFO");
    check_ingress_full("ingress port reset with a full RX FIFO");

    // egress port reset with the TX FIFO part full
    background_traffic(8'h42, 6, 14);
    hold_egress();
    for (int n = 0; n < 40; n++)
      void'(push_fresh(8'h43));
    #(4000.0);
    // every message not yet seen may be flushed, including one still arriving
    foreach (expected_q[i])
      expected_q[i].optional = 1'b1;
    open_window(CLASS_OPTIONAL, $realtime - 1000.0);
    reg_write(REG_CONTROL, 16'h0002);
    poll_status(1, 1'b1, "egress port reset");
    close_window(spi_edge_time[16]);
    egress_silent_check = 1'b1;
    release_egress();
    for (int n = 0; n < 8; n++)
      void'(push_fresh(8'h44));
    #(3000.0);
    egress_silent_check = 1'b0;
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(1, 1'b0, "egress port release");
    reg_write(REG_LOG_SELECT, 16'h0044);
    reg_check(REG_LOG_SELECT, 16'h0044, "first access after the egress port reset");
    #(5000.0);
    background_on = 1'b0;
    wait_drain("egress port reset");
    check_ingress_full("egress port reset");
    check_egress_balance("egress port reset");
    check_counters("port resets");

    // SPI frames cut by spi_cs_n
    background_traffic(8'h48, 6, 14);
    reg_write(REG_LOG_SELECT, 16'h0000);
    spi_frame(1'b1, REG_LOG_SELECT, 16'h00A5, unused, 20);
    reg_check(REG_LOG_SELECT, 16'h0000, "write cut after 20 edges");
    spi_frame(1'b1, REG_LOG_SELECT, 16'h005A, unused, 31);
    reg_check(REG_LOG_SELECT, 16'h0000, "write cut after 31 edges");
    spi_frame(1'b0, REG_ID, 16'h0000, unused, 12);
    reg_check(REG_ID, 16'h4B31, "read after a cut read");
    reg_write(REG_LOG_SELECT, 16'h00C3);
    reg_check(REG_LOG_SELECT, 16'h00C3, "write after cut frames");

    // writes with spi_cs_n raised at the earliest moment, over many clk_core phases
    spi_random_phase = 1'b1;
    for (int n = 0; n < 16; n++) begin
      value = 16'(rand32());
      reg_write(REG_TIME_SET0 + 7'(n % 4), value);
      reg_check(REG_TIME_SET0 + 7'(n % 4), value, "write with chip select raised at once");
    end
    spi_random_phase = 1'b0;
    background_on = 1'b0;
    wait_drain("SPI frames in traffic");
    check_ingress_full("SPI frames in traffic");

    // rst_n in mid-traffic
    background_traffic(8'h45, 4, 12);
    hold_egress();
    #(3000.0);
    release_egress();
    #(real'(rand_range(100, 900)));
    chip_reset(150.0);
    check_reset_values();
    wait_startup();
    check_register_bits();
    check_register_writes();
    #(8000.0);
    background_on = 1'b0;
    wait_drain("after rst_n");
    check_ingress_full("after rst_n");
    check_egress_balance("after rst_n");
    check_counters("after rst_n");

    // rst_n with both link clocks restarted at random phases while it is low
    for (int n = 0; n < 6; n++) begin
      fork
        begin
          #(20.0);
          rx_clock_on = 1'b0;
          tx_clock_on = 1'b0;
          #(real'(rand_range(20000, 60000)) / 1000.0);
          rx_clock_on = 1'b1;
          #(real'(rand_range(0, 10000)) / 1000.0);
          tx_clock_on = 1'b1;
        end
      join_none
      chip_reset(150.0);
      wait_startup();
    end
  endtask

  // ==========================================================================
  // Release window of the ingress port
  // ==========================================================================

  // The ingress port is released with rx_clk stopped, so STATUS keeps rx_in_reset until the
  // clock returns, lead ns before the eighth edge of a STATUS read. Three messages wait, the
  // first with its beat 0 gap cycles after the return. The read reports the port state after
  // the third clk_core edge that follows the first one after the eighth SPI edge.
  static task automatic release_trial(input int gap, input real lead, output int written,
                                      output real first_beat0, output real status_edge,
                                      output bit held, output real return_time);
    int            ids [0:2];
    ingress_item_t item;
    logic [15:0]   status;
    logic [15:0]   messages_before;
    logic [15:0]   messages_after;
    real           frame_start;

    rx_clock_on = 1'b0;
    #(100.0);
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, "ingress port reset without rx_clk");
    reg_write(REG_CONTROL, 16'h0000);
    reg_read(REG_RX_MESSAGES, messages_before);
    open_window(CLASS_OPTIONAL, $realtime);
    item = new_item(data_message(8'h5C, 1'b0, next_seq[8'h5C]));
    next_seq[8'h5C] = next_seq[8'h5C] + 11'd1;
    item.gap = gap;
    ids[0] = push_item(item);
    ids[1] = push_fresh(8'h5C);
    ids[2] = push_fresh(8'h5C);

    // the frame starts at once after a period with chip select high
    frame_start = spi_cs_high_since + spi_period;
    if (frame_start > $realtime)
      #(frame_start - $realtime);
    return_time = $realtime + spi_period / 2.0 + 7.0 * spi_period - lead;
    fork
      begin
        #(spi_period / 2.0 + 7.0 * spi_period - lead);
        rx_clock_on = 1'b1;
      end
    join_none
    reg_read(REG_STATUS, status);
    held = status[0];
    status_edge = core_edge_after(spi_edge_time[8], 3);
    wait_drain("release with rx_clk stopped");
    close_window($realtime);
    reg_read(REG_RX_MESSAGES, messages_after);

    written = int'(messages_after - messages_before);
    first_beat0 = -1.0;
    if (written < 0 || written > 3)
      error($sformatf("RX_MESSAGES rose by %0d for three messages", written));
    else if (written > 0 && beat0_time_of.exists(ids[3 - written]))
      first_beat0 = beat0_time_of[ids[3 - written]];
    for (int k = 0; k < 3 - written && k < 3; k++)
      if (!held && status_edge > 0.0 && beat0_time_of.exists(ids[k]) && beat0_time_of[ids[k]] > status_edge)
        error($sformatf("message with beat 0 %0.1f ns after STATUS showed the port running was not written",
                        beat0_time_of[ids[k]] - status_edge));
  endtask

  // A message whose beat 0 arrives up to RELEASE_CYCLES clk_core cycles before rx_in_reset
  // falls can be written. The smallest gap that writes the first message puts its beat 0 on
  // the first edge that writes, and the return of rx_clk is then moved across the STATUS read.
  // STATUS changes on clk_core edges only, so a read that still shows the port in reset puts
  // the fall one cycle or more after the edge it reports.
  static task automatic measure_release_window();
    int  written;
    real first_beat0;
    real status_edge;
    real return_time;
    bit  held;
    int  gap;
    int  first_edge;
    real window;
    real longest;
    real shortest;
    int  held_count;
    int  running_count;

    gap = -1;
    first_edge = 0;
    for (int g = 0; g < 7 && gap < 0; g++) begin
      release_trial(g, 60.0, written, first_beat0, status_edge, held, return_time);
      if (written == 3) begin
        gap = g;
        first_edge = int'((first_beat0 - return_time) / rx_period + 0.5);
      end
    end
    if (gap < 0) begin
      error("release with rx_clk stopped: the first message is never written");
      return;
    end

    held_count = 0;
    running_count = 0;
    longest = 0.0;
    shortest = 0.0;
    // the first edge that writes, from 15 ns after the eighth SPI edge to 12 ns before it
    for (int trial = 0; trial < 30; trial++) begin
      release_trial(gap, rx_period * (real'(first_edge) - 0.5) - 15.0 + 0.93 * real'(trial), written,
                    first_beat0, status_edge, held, return_time);
      if (written != 3 || status_edge < 0.0 || first_beat0 < 0.0)
        continue;
      if (held) begin
        window = status_edge + core_period - first_beat0;
        if (held_count == 0 || window > longest)
          longest = window;
        held_count++;
        if (window > real'(RELEASE_CYCLES) * core_period + 0.001)
          error($sformatf("a message with beat 0 at least %0.3f ns before rx_in_reset fell was written, at most %0d clk_core cycles",
                          window, RELEASE_CYCLES));
      end else begin
        window = status_edge - first_beat0;
        if (running_count == 0 || window < shortest)
          shortest = window;
        running_count++;
      end
    end
    note($sformatf("port release: first beat 0 written on rx_clk edge %0d after its return", first_edge));
    note($sformatf("port release: rx_in_reset fell at least %0.3f ns after it in one of %0d trials, at most %0.3f ns in one of %0d",
                   longest, held_count, shortest, running_count));
    if (held_count < 5 || running_count < 5)
      error($sformatf("port release: %0d reads in reset and %0d running, too few to bound the window",
                      held_count, running_count));
  endtask

  // ==========================================================================
  // framing: bad CRCs, hunting and port resets released at every beat offset
  // ==========================================================================

  static task automatic test_framing();
    ingress_item_t item;
    int            release_beats [0:6];

    watchdog_ns = 500000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    reg_write(REG_IRQ_ENABLE, 16'h0008);
    for (int n = 0; n < 20; n++)
      void'(push_fresh(8'h50, rand_range(0, 3)));
    wait_drain("framing start");

    // one bad CRC costs that message alone
    void'(push_fresh(8'h51));
    void'(push_fresh(8'h51));
    item = new_item(data_message(8'h51, 1'b0, next_seq[8'h51]));
    next_seq[8'h51] = next_seq[8'h51] + 11'd1;
    item.bad_crc = 1'b1;
    void'(push_item(item));
    void'(push_fresh(8'h51));
    void'(push_fresh(8'h51));
    wait_drain("one bad CRC");
    reg_check(REG_RX_DISCARDS, 16'd1, "RX_DISCARDS after one bad CRC");
    reg_check(REG_IRQ_STATUS, 16'h0008, "rx_discard interrupt", 16'h0008);
    if (irq !== 1'b1)
      error("irq low with rx_discard set and enabled");
    reg_write(REG_IRQ_STATUS, 16'h0008);
    #(200.0);
    if (irq !== 1'b0)
      error("irq high after rx_discard was cleared");
    check_ingress_full("one bad CRC");

    // two bad CRCs in a row: hunting, then lock on two good CRCs seven beats apart
    for (int n = 0; n < 2; n++) begin
      item = new_item(data_message(8'h52, 1'b0, next_seq[8'h52]));
      next_seq[8'h52] = next_seq[8'h52] + 11'd1;
      item.bad_crc = 1'b1;
      void'(push_item(item));
    end
    wait_sender_idle();
    #(500.0);
    reg_check(REG_STATUS, 16'h0000, "rx_locked while hunting", 16'h0008);
    for (int n = 0; n < 6; n++)
      void'(push_fresh(8'h52));
    wait_drain("two bad CRCs");
    reg_check(REG_STATUS, 16'h0008, "rx_locked after the lock", 16'h0008);
    reg_check(REG_RX_DISCARDS, 16'(model_rx_discards), "RX_DISCARDS after hunting");
    check_ingress_full("two bad CRCs");

    // ingress port reset released at each beat offset of full-rate traffic
    for (int k = 0; k < 7; k++) begin
      open_window(CLASS_OPTIONAL, $realtime - 500.0);
      reg_write(REG_CONTROL, 16'h0001);
      poll_status(0, 1'b1, "ingress port reset");
      close_window(spi_edge_time[16]);
      open_window(CLASS_ABSENT, spi_edge_time[16]);
      @(posedge rx_clk);
      for (int n = 0; n < 60; n++)
        void'(push_fresh(8'h60 + 8'(k)));
      #(300.0 + real'(k) * rx_period);
      close_window($realtime);
      open_window(CLASS_OPTIONAL, $realtime);
      reg_write(REG_CONTROL, 16'h0000);
      release_beats[k] = sender_beat;
      poll_status(0, 1'b0, "ingress port release");
      close_window(spi_edge_time[16]);
      wait_drain($sformatf("port reset released at offset %0d", k));
      reg_check(REG_STATUS, 16'h0008, "rx_locked after a port reset", 16'h0008);
    end
    note($sformatf("release frames ended at beats %0d %0d %0d %0d %0d %0d %0d of the message on the link",
                   release_beats[0], release_beats[1], release_beats[2], release_beats[3],
                   release_beats[4], release_beats[5], release_beats[6]));
    check_ingress_full("port resets at every offset");
    check_egress_balance("framing");

    // messages written around the release of the ingress port
    measure_release_window();
    check_ingress_full("release window");

    // an inserted beat: the framing hunts and locks again
    ingress_credit_limit = 37;
    for (int n = 0; n < 5; n++)
      void'(push_fresh(8'h70));
    item = new_item(data_message(8'h70, 1'b0, 11'd0));
    item.raw = 1'b1;
    void'(push_item(item));
    for (int n = 0; n < 14; n++)
      void'(push_fresh(8'h70));
    wait_drain("inserted beat");
    #(2000.0);
    if (ingress_credits < 35 || ingress_credits > 37)
      error($sformatf("router holds %0d ingress credits after a slip, expected 35 to 37", ingress_credits));
    reg_check(REG_STATUS, 16'h0008, "rx_locked after the slip", 16'h0008);
  endtask

  // ==========================================================================
  // overrun: a credit added on the link is taken back by one overrun
  // ==========================================================================

  // seven beats that are not a message, at the head of the router's queue
  static function automatic void push_stray_beats();
    message_t      window;
    ingress_item_t item;
    logic [15:0]   beats [0:6];

    for (int k = 0; k < 6; k++) begin
      window[k] = 16'(rand32());
      beats[k] = window[k];
    end
    beats[6] = crc16(window) ^ 16'h0001;
    for (int k = 6; k >= 0; k--) begin
      item = new_item('0);
      item.raw = 1'b1;
      item.beats[0] = beats[k];
      send_q.push_front(item);
    end
  endfunction

  static task automatic wait_egress_quiet();
    int seen;
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      seen = tx_messages_seen;
      #(100.0);
      if (tx_messages_seen == seen && send_q.size() == 0 && !sender_busy)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // The router fills the RX FIFO behind a held egress and keeps sending whenever it holds a
  // credit. The messages that never reach egress are the ones lost.
  static task automatic overrun_stall(input string where, input bit stray_beats, input int expected_lost);
    int messages;
    int seen_start;
    int lost;

    messages = 130;
    seen_start = tx_messages_seen;
    if (expected_lost > 0)
      open_window(CLASS_OPTIONAL, $realtime);
    hold_egress();
    for (int n = 0; n < messages; n++)
      void'(push_fresh(8'h90));
    wait_blocked(20000.0);
    #(2000.0);
    if (ingress_credits != 0 || send_q.size() == 0)
      error($sformatf("%s: router not held back by a full RX FIFO (%0d credits, %0d queued)", where,
                      ingress_credits, send_q.size()));
    if (stray_beats)
      push_stray_beats();
    #(6000.0);
    release_egress();
    wait_egress_quiet();
    if (expected_lost > 0)
      close_window($realtime);
    wait_drain(where);

    lost = messages - (tx_messages_seen - seen_start);
    note($sformatf("%s: %0d of %0d messages lost", where, lost, messages));
    if (lost != expected_lost)
      error($sformatf("%s: %0d messages lost, expected %0d", where, lost, expected_lost));
    wait_ingress_credits(36, 10000.0, where);
  endtask

  static task automatic test_overrun();
    logic [15:0] messages_before;

    watchdog_ns = 1000000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    reg_write(REG_IRQ_ENABLE, 16'h0008);
    ingress_credit_limit = 37;

    // stray beats that meet a full RX FIFO are the overrun, and nothing is lost
    overrun_stall("stray beats into a full RX FIFO", 1'b1, 0);
    reg_check(REG_RX_DISCARDS, 16'd1, "RX_DISCARDS after an overrun");
    reg_check(REG_IRQ_STATUS, 16'h0008, "rx_discard interrupt after an overrun", 16'h0008);
    reg_write(REG_IRQ_STATUS, 16'h0008);

    // stray beats into an idle RX FIFO are a bad CRC, whose credit the router did not spend
    reg_read(REG_RX_MESSAGES, messages_before);
    push_stray_beats();
    wait_ingress_credits(37, 10000.0, "stray beats into an idle RX FIFO");
    reg_check(REG_RX_DISCARDS, 16'd2, "RX_DISCARDS after stray beats into an idle RX FIFO");

    // the excess costs one message, and the next stall loses none
    overrun_stall("first stall with a credit excess", 1'b0, 1);
    reg_check(REG_RX_DISCARDS, 16'd3, "RX_DISCARDS after the first stall");
    reg_check(REG_RX_MESSAGES, messages_before + 16'd129, "RX_MESSAGES after the first stall");
    overrun_stall("second stall", 1'b0, 0);
    reg_check(REG_RX_DISCARDS, 16'd3, "RX_DISCARDS after the second stall");
    check_egress_balance("overrun");

    // port resets with the read pointer 3 words past a wrap, each with one message whose beat 0
    // arrives a little later after the write
    ingress_credit_limit = 36;
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, "ingress port reset");
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, "ingress port release");
    for (int delay = 0; delay <= 140; delay += 20)
      port_reset_after_wrap(real'(delay));
  endtask

  // 37 messages leave the read pointer at 259 words. The write pointer restarts at 0 when the
  // link side enters reset, so a beat 0 that arrives before the flush has crossed finds 253
  // words used. That message is received in reset and must be credited, not taken as an overrun.
  static task automatic port_reset_after_wrap(input real delay);
    string where;
    where = $sformatf("port reset, beat 0 %0.0f ns after the write", delay);
    for (int n = 0; n < 37; n++)
      void'(push_fresh(8'h91));
    wait_drain(where);
    open_window(CLASS_OPTIONAL, $realtime);
    fork
      begin
        @(posedge spi_cs_n);
        #(delay);
        void'(push_fresh(8'h91));
      end
    join_none
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, where);
    #(500.0);
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, where);
    close_window($realtime);
    wait_drain(where);
    wait_ingress_credits(36, 5000.0, where);
  endtask

  // ==========================================================================
  // Stamp and read figures
  // ==========================================================================

  // arrival bits 31:0 of a log entry, from the copy that LOG_DATA0 makes
  static task automatic read_log_arrival(input int index, output real arrival);
    logic [15:0] unused;
    logic [15:0] low;
    logic [15:0] high;
    reg_write(REG_LOG_SELECT, 16'(index));
    reg_read(REG_LOG_DATA0, unused);
    reg_read(REG_LOG_DATA0 + 7'd6, low);
    reg_read(REG_LOG_DATA0 + 7'd7, high);
    arrival = real'({high, low});
  endtask

  // Arrivals are read from the log, departures from the chip's own probes, and both together
  // from restamped copies, each against the chip's time at its pin edge.
  static task automatic measure_stamps();
    int  ids [$];
    int  index;
    real arrival;
    real expected;
    real difference;

    arrival_samples = 0;
    departure_samples = 0;
    copy_samples = 0;
    stamp_measure = 1'b1;
    reg_write(REG_TIME_DESTINATIONS, 16'h0006);
    reg_write(REG_PROBE_CHANNEL, 16'h00E9);
    reg_write(REG_PROBE_INTERVAL, 16'd1);
    reg_write(REG_PROBE_ENABLE, 16'h0200);
    for (int n = 0; n < 48; n++)
      if (n % 6 == 5)
        ids.push_back(push_time(1, 1'b0, real'(rand_range(-300, 300)), rand_range(0, 9)));
      else
        ids.push_back(push_fresh(8'h85, rand_range(0, 9)));
    wait_drain("stamp measurement traffic");

    foreach (ids[i]) begin
      if (!log_index_of.exists(ids[i])) begin
        error($sformatf("stamp measurement: item %0d was not logged", ids[i]));
        continue;
      end
      index = log_index_of[ids[i]];
      read_log_arrival(index, arrival);
      expected = chip_ns(log_rel[index]);
      difference = arrival - (expected - 4294967296.0 * $floor(expected / 4294967296.0));
      if (difference > 2147483648.0)
        difference = difference - 4294967296.0;
      if (difference < -2147483648.0)
        difference = difference + 4294967296.0;
      note_stamp_error(arrival_error_low, arrival_error_high, arrival_samples, difference);
    end
    reg_write(REG_PROBE_ENABLE, 16'h0000);
    #(3000.0);
    wait_drain("stamp measurement probes");
    stamp_measure = 1'b0;

    note($sformatf("arrival stamps: %0d, %0.3f to %0.3f ns from the chip time at the rx_clk edge",
                   arrival_samples, arrival_error_low, arrival_error_high));
    note($sformatf("departure stamps: %0d probes, %0.3f to %0.3f ns from the chip time at the launching edge",
                   departure_samples, departure_error_low, departure_error_high));
    note($sformatf("restamped copies: %0d, %0.3f to %0.3f ns from the grandmaster time at departure",
                   copy_samples, copy_error_low, copy_error_high));
    if (arrival_samples < 40 || departure_samples < 40 || copy_samples < 8)
      error($sformatf("stamp measurement: %0d arrivals, %0d departures and %0d copies, too few",
                      arrival_samples, departure_samples, copy_samples));
    if (arrival_error_low < -STAMP_TOLERANCE || arrival_error_high > STAMP_TOLERANCE)
      error($sformatf("arrival stamps %0.3f to %0.3f ns from the chip time, limit %0.0f ns",
                      arrival_error_low, arrival_error_high, STAMP_TOLERANCE));
    if (departure_error_low < -STAMP_TOLERANCE || departure_error_high > STAMP_TOLERANCE)
      error($sformatf("departure stamps %0.3f to %0.3f ns from the chip time, limit %0.0f ns",
                      departure_error_low, departure_error_high, STAMP_TOLERANCE));
    if (copy_error_low < -COPY_TOLERANCE || copy_error_high > COPY_TOLERANCE)
      error($sformatf("restamped copies %0.3f to %0.3f ns from the grandmaster time, limit %0.0f ns",
                      copy_error_low, copy_error_high, COPY_TOLERANCE));
  endtask

  // TIME0 returns the count held before the edge that copies it, so with the model exact the
  // copy's edge is found among the edges kept, and with it its lead on the sixteenth SPI edge.
  static task automatic measure_read_lead();
    logic [15:0] words [0:3];
    longint      value;
    real         edge16;
    int          index;
    int          found;

    read_lead_samples = 0;
    spi_random_phase = 1'b1;
    for (int n = 0; n < 12; n++) begin
      reg_read(REG_TIME0, words[0]);
      edge16 = spi_edge_time[16];
      for (int k = 1; k < 4; k++)
        reg_read(REG_TIME0 + 7'(k), words[k]);
      value = longint'({words[3], words[2], words[1], words[0]});
      found = -1;
      for (int k = 1; k < 2047 && found < 0; k++) begin
        index = (ring_head - k + 2048) % 2048;
        if (ring_time[index] < 0.0)
          break;
        if (longint'($floor(chip_ns(ring_rel[index]))) == value)
          found = index;
      end
      if (found < 0)
        error($sformatf("TIME reads %0d ns, which the count held after no clk_core edge", value));
      else
        note_stamp_error(read_lead_low, read_lead_high, read_lead_samples,
                         edge16 - ring_time[(found + 1) % 2048]);
    end
    spi_random_phase = 1'b0;

    note($sformatf("TIME0 reads: %0d, copied %0.3f to %0.3f ns before the sixteenth SPI edge",
                   read_lead_samples, read_lead_low, read_lead_high));
    if (read_lead_samples < 12 || read_lead_low < READ_LEAD)
      error($sformatf("TIME0 copied %0.3f ns before the sixteenth SPI edge in %0d reads, at least %0.0f ns",
                      read_lead_low, read_lead_samples, READ_LEAD));
  endtask

  // ==========================================================================
  // backlog: residence of logged and stamped times
  // ==========================================================================

  static task automatic test_backlog();
    int ids [$];
    int time_id;
    int index;

    watchdog_ns = 2600000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    match_increment_to_clock();
    reg_write(REG_PPS_WIDTH, 16'd1);
    time_load(64'd1_000_000_000 - 64'd6000);
    pps_calibrate(1.0e9, 20000.0, 1);
    calibrate_from_load(64'd1_000_000_000 - 64'd6000, 64'd1_000_000_000);
    check_time_read("after the time load");

    // stamps and reads against the exact chip time
    measure_stamps();
    measure_read_lead();

    // about 30 messages queued behind 16 copies of each TIME message
    reg_write(REG_TIME_DESTINATIONS, 16'hFFFF);
    hold_egress();
    for (int n = 0; n < 3; n++) begin
      ids.push_back(push_time(1, 1'b0, 100.0));
      for (int m = 0; m < 10; m++)
        ids.push_back(push_fresh(8'h80));
    end
    for (int m = 0; m < 30; m++)
      ids.push_back(push_fresh(8'h80));
    wait_blocked(20000.0);
    #(5000.0);
    release_egress();
    wait_drain("backlog of time copies");
    foreach (ids[i])
      if (i % 12 == 11 || i == ids.size() - 1 || i == 22)
        if (log_index_of.exists(ids[i]))
          check_log_entry(log_index_of[ids[i]], 1'b1, "backlog log entry");
        else
          error($sformatf("bench: item %0d was not logged", ids[i]));

    // TIME messages close together behind a held egress, so timekeeping stalls forwarding while
    // their copies leave; idle cycles spread their arrivals
    reg_write(REG_TIME_DESTINATIONS, 16'h0007);
    for (int episode = 0; episode < 2; episode++) begin
      hold_egress();
      for (int n = 0; n < 30; n++)
        if (n % 4 == 3)
          void'(push_fresh(8'h84, rand_range(0, 12)));
        else
          void'(push_time(1, 1'b0, real'(rand_range(-200, 200)), rand_range(0, 12)));
      #(real'(rand_range(3000, 6000)));
      release_egress();
      wait_drain("TIME messages close together");
    end

    // a TIME message held 1 ms in the RX FIFO is not stale at the reset value of STALE_LIMIT
    reg_write(REG_TIME_DESTINATIONS, 16'h0002);
    reg_write(REG_TK_IRQ_ENABLE, 16'h0008);
    hold_egress();
    for (int m = 0; m < BACKLOG_FILLERS; m++)
      void'(push_fresh(8'h81));
    time_id = push_time(1, 1'b0, 250.0);
    for (int m = 0; m < 2; m++)
      void'(push_fresh(8'h81));
    hold_in_rx_fifo(time_id, 1000000.0, "TIME message held 1 ms");
    wait_drain("1 ms without egress credits");
    reg_check(REG_STALE_COUNT, 16'd0, "STALE_COUNT after 1 ms at the reset limit");
    reg_check(REG_TK_IRQ_STATUS, 16'h0000, "stale_time after 1 ms at the reset limit", 16'h0008);
    if (log_index_of.exists(time_id))
      check_log_entry(log_index_of[time_id], 1'b1, "TIME message held 1 ms");
    else
      error("TIME message held 1 ms not logged");

    // a limit of 5,120 cycles keeps a message held 40 us
    reg_write(REG_STALE_LIMIT, 16'd5);
    hold_egress();
    for (int m = 0; m < BACKLOG_FILLERS; m++)
      void'(push_fresh(8'h82));
    time_id = push_time(1, 1'b0, -150.0);
    hold_in_rx_fifo(time_id, 40000.0, "TIME message held 40 us, limit 5");
    wait_drain("TIME message held 40 us, limit 5");
    reg_check(REG_STALE_COUNT, 16'd0, "STALE_COUNT after 40 us at limit 5");

    // a limit of 1,024 cycles: the same message is stale, dropped, counted and interrupts
    reg_write(REG_STALE_LIMIT, 16'd1);
    hold_egress();
    for (int m = 0; m < BACKLOG_FILLERS; m++)
      void'(push_fresh(8'h83));
    begin
      ingress_item_t item;
      item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'd1, 1'b0, next_seq[CHANNEL_TIME], 64'd0));
      next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
      item.auto_time = 1'b1;
      item.expect_stale = 1'b1;
      time_id = push_item(item);
    end
    for (int m = 0; m < 2; m++)
      void'(push_fresh(8'h83));
    if (irq !== 1'b0)
      error("irq high before the stale TIME message");
    hold_in_rx_fifo(time_id, 40000.0, "stale TIME message");
    wait_drain("stale TIME message");
    reg_check(REG_STALE_COUNT, 16'd1, "STALE_COUNT after a stale TIME message");
    reg_check(REG_TK_IRQ_STATUS, 16'h0008, "stale_time interrupt", 16'h0008);
    if (irq !== 1'b1)
      error("irq low with stale_time set and enabled");
    reg_write(REG_TK_IRQ_STATUS, 16'h0008);
    #(200.0);
    if (irq !== 1'b0)
      error("irq high after stale_time was cleared");
    reg_write(REG_STALE_LIMIT, 16'h0400);
    check_counters("backlog");
    check_ingress_full("backlog");
    check_egress_balance("backlog");
  endtask

  // ==========================================================================
  // phase: random phases and frequency offsets at full rate
  // ==========================================================================

  static task automatic test_phase();
    int rx_ppm;
    int tx_ppm;
    logic [15:0] value;

    watchdog_ns = 400000.0;
    // link clocks within 300 ppm of 10 ns, every start phase random
    rx_ppm = rand_range(-300, 300);
    tx_ppm = rand_range(-300, 300);
    rx_period = 10.0 * (1.0 + real'(rx_ppm) * 1.0e-6);
    tx_period = 10.0 * (1.0 + real'(tx_ppm) * 1.0e-6);
    rx_start = real'(rand32() % 10000) / 1000.0;
    tx_start = real'(rand32() % 10000) / 1000.0;
    core_start = real'(rand32() % 7000) / 1000.0;
    rx_drive_delay = 1.0 + real'(rand32() % 5500) / 1000.0;
    note($sformatf("rx_clk %0d ppm, tx_clk %0d ppm, starts %0.3f %0.3f %0.3f ns, drive %0.3f ns",
                   rx_ppm, tx_ppm, rx_start, tx_start, core_start, rx_drive_delay));
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    reg_write(REG_TIME_DESTINATIONS, 16'h0005);
    fork
      generate_traffic(500, 8'h10, 6, 50, 0, 25, 2, 0);
      begin
        spi_random_phase = 1'b1;
        for (int n = 0; n < 10; n++) begin
          value = 16'(rand32());
          reg_write(REG_TIME_SET0 + 7'd1, value);
          reg_check(REG_TIME_SET0 + 7'd1, value, "write during traffic");
        end
        spi_random_phase = 1'b0;
      end
    join
    wait_drain("phase traffic");
    check_counters("phase");
    check_ingress_full("phase");
    check_egress_balance("phase");
  endtask

  // ==========================================================================
  // dedup: window edges, wrap, lost and late copies, a silent plane
  // ==========================================================================

  static function automatic void worked(input logic [7:0] channel, input logic plane, input int s,
                                 input bit forwarded);
    int id;
    id = push_data(channel, plane, 11'(s));
    hand_verdict[id] = forwarded;
  endfunction

  static task automatic test_dedup();
    logic [15:0] data;
    logic [15:0] cycles;
    int          first;
    int          dropped;

    watchdog_ns = 1000000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();

    // differences of 52 and 53
    worked(8'h20, 0, 100, 1);
    worked(8'h20, 0, 48, 1);
    worked(8'h20, 0, 48, 0);
    worked(8'h20, 0, 47, 0);
    worked(8'h20, 1, 47, 1);
    worked(8'h20, 1, 100, 0);
    worked(8'h20, 1, 47, 0);
    worked(8'h20, 0, 101, 1);
    worked(8'h20, 1, 101, 0);
    worked(8'h20, 0, 49, 1);
    worked(8'h20, 1, 49, 0);
    worked(8'h20, 0, 48, 0);

    // the other plane's window is emptied beyond 52
    worked(8'h21, 1, 10, 1);
    worked(8'h21, 0, 10, 0);
    worked(8'h21, 0, 63, 1);
    worked(8'h21, 1, 10, 1);
    worked(8'h21, 1, 62, 1);
    worked(8'h21, 0, 62, 0);

    // sequence wrap
    worked(8'h22, 0, 2045, 1);
    worked(8'h22, 0, 2046, 1);
    worked(8'h22, 0, 2047, 1);
    worked(8'h22, 0, 0, 1);
    worked(8'h22, 0, 1, 1);
    worked(8'h22, 0, 2, 1);
    worked(8'h22, 1, 2046, 0);
    worked(8'h22, 1, 3, 1);
    worked(8'h22, 0, 3, 0);

    // lost and reordered copies
    worked(8'h23, 0, 5, 1);
    worked(8'h23, 1, 7, 1);
    worked(8'h23, 0, 6, 1);
    worked(8'h23, 0, 7, 0);
    worked(8'h23, 1, 5, 0);
    worked(8'h23, 1, 6, 0);
    worked(8'h23, 1, 8, 1);
    worked(8'h23, 0, 9, 1);
    worked(8'h23, 1, 9, 0);
    wait_drain("window edges");

    // plane 1 falls silent while plane 0 runs through more than 2,048 sequences
    for (int s = 0; s < 10; s++) begin
      worked(8'h24, 0, s, 1);
      worked(8'h24, 1, s, 0);
    end
    for (int n = 10; n < 2048 + 70; n++) begin
      wait_queue_below(40);
      if (n >= 2048 && n < 2048 + 10)
        worked(8'h24, 0, n % 2048, 1);
      else
        void'(push_data(8'h24, 1'b0, 11'(n % 2048)));
    end
    wait_drain("silent plane across a wrap", 400000.0);

    // 971 ahead of the newest head: a copy on the plane that lags by 52 is forwarded once, and
    // at 972 it reads as old on that plane and is lost when it is the only copy
    worked(8'h3E, 0, 100, 1);
    worked(8'h3E, 1, 48, 1);
    worked(8'h3E, 1, 100 + 971, 1);
    worked(8'h3E, 0, 100 + 971, 0);
    worked(8'h3F, 0, 100, 1);
    worked(8'h3F, 1, 48, 1);
    worked(8'h3F, 1, 100 + 972, 0);
    wait_drain("971 ahead of the newest head");

    // A sequence that jumps by 1,024 reads as old behind a full window. Every message is then
    // dropped until the sequence passes the old head, and the first one beyond it is forwarded.
    for (int s = 0; s < 60; s++)
      worked(8'h2E, 0, s, 1);
    wait_drain("full window before the jump");
    reg_read(REG_DROPPED, data);
    dropped = int'(data);
    for (int n = 0; n <= JUMP_DROPS; n++) begin
      wait_queue_below(24);
      worked(8'h2E, 0, (59 + 1024 + n) % 2048, n == JUMP_DROPS);
    end
    wait_drain("sequence jump of 1,024");
    reg_read(REG_DROPPED, data);
    dropped = (int'(data) - dropped + 65536) % 65536;
    note($sformatf("sequence jump of 1,024 behind a full window: %0d messages dropped", dropped));
    if (dropped != JUMP_DROPS)
      error($sformatf("sequence jump of 1,024: %0d messages dropped, expected %0d", dropped, JUMP_DROPS));

    // every seen bit: each of the 52 sequences below the head arrives late, is forwarded once,
    // then dropped on its own plane and on the other
    worked(8'h2C, 0, 200, 1);
    worked(8'h2D, 0, 200, 1);
    for (int k = 52; k >= 1; k--) begin
      wait_queue_below(24);
      worked(8'h2C, 0, 200 - k, 1);
      worked(8'h2C, 0, 200 - k, 0);
      worked(8'h2D, 0, 200 - k, 1);
      worked(8'h2D, 1, 200 - k, 0);
    end

    // a full window on plane 0 drops nothing of plane 1 outside it, above or below
    worked(8'h2C, 1, 140, 1);
    worked(8'h2C, 1, 147, 1);
    for (int s = 201; s <= 252; s++) begin
      wait_queue_below(24);
      worked(8'h2C, 1, s, 1);
    end
    wait_drain("seen bits");

    // drop disabled: every copy forwarded, windows still updated
    reg_write(REG_DEDUP_CONTROL, 16'h0002);
    worked(8'h25, 0, 1, 1);
    worked(8'h25, 1, 1, 1);
    worked(8'h25, 0, 1, 1);
    wait_drain("drop disabled");
    reg_write(REG_DEDUP_CONTROL, 16'h0003);
    worked(8'h25, 1, 1, 0);
    worked(8'h25, 0, 2, 1);
    wait_drain("drop enabled again");

    // logging disabled
    reg_write(REG_DEDUP_CONTROL, 16'h0001);
    for (int n = 0; n < 3; n++)
      void'(push_fresh(8'h26));
    wait_drain("log disabled");
    reg_write(REG_DEDUP_CONTROL, 16'h0003);

    // a PROBE and an unknown type on ingress are data
    void'(push_message(make_message(8'h27, TYPE_PROBE, 4'd9, 1'b0, 11'd1, 64'h0000_1234_5678_9ABC)));
    void'(push_message(make_message(8'h27, 8'h77, 4'd9, 1'b0, 11'd2, 64'hFEDC_BA98_7654_3210)));
    wait_drain("ingress PROBE");

    // random copies, late and old sequences, while the entry being written is read: the
    // copy holds one whole message, the old or the new
    fork
      generate_traffic(400, 8'h28, 4, 60, 2);
      for (int n = 0; n < 12; n++) begin
        logic [15:0] words [0:7];
        logic [15:0] index;
        bit          old_match;
        bit          new_match;
        reg_read(REG_LOG_WRITE_INDEX, index);
        reg_write(REG_LOG_SELECT, index);
        for (int k = 0; k < 8; k++)
          reg_read(REG_LOG_DATA0 + 7'(k), words[k]);
        old_match = 1'b1;
        new_match = 1'b1;
        for (int k = 0; k < 6; k++) begin
          if (words[k] != log_previous[index[7:0]][k])
            old_match = 1'b0;
          if (words[k] != log_beats[index[7:0]][k])
            new_match = 1'b0;
        end
        if (!old_match && !new_match)
          error($sformatf("log entry %0d copied while written holds neither message", index));
      end
    join
    wait_drain("random copies");
    check_counters("dedup");
    first = (model_log_index + 256 - 3) % 256;
    for (int k = 0; k < 3; k++)
      check_log_entry((first + k) % 256, 1'b0, "log entry");

    // counter_clear
    reg_write(REG_DEDUP_CONTROL, 16'h0013);
    reg_check(REG_ACCEPTED, 16'd0, "ACCEPTED after counter_clear");
    reg_check(REG_DROPPED, 16'd0, "DROPPED after counter_clear");
    reg_check(REG_DEDUP_MESSAGES, 16'd0, "DEDUP_MESSAGES after counter_clear");
    reg_check(REG_DEDUP_MESSAGES_H, 16'd0, "DEDUP_MESSAGES_H after counter_clear");
    reg_check(REG_DEDUP_CYCLES, 16'd0, "DEDUP_CYCLES after counter_clear");
    reg_check(REG_DEDUP_CYCLES_H, 16'd0, "DEDUP_CYCLES_H after counter_clear");
    reg_check(REG_DEDUP_CONTROL, 16'h0003, "DEDUP_CONTROL after counter_clear");
    reg_read(REG_LOG_COUNT, data);
    if (data != 16'(model_log_count))
      error($sformatf("LOG_COUNT %0d after counter_clear, expected %0d", data, model_log_count));

    // the holding registers keep the copy of the last DEDUP_MESSAGES read
    for (int n = 0; n < 10; n++)
      void'(push_fresh(8'h2F));
    wait_drain("counted messages");
    reg_check(REG_DEDUP_MESSAGES, 16'd10, "DEDUP_MESSAGES after ten messages");
    reg_check(REG_DEDUP_MESSAGES_H, 16'd0, "DEDUP_MESSAGES_H after ten messages");
    reg_read(REG_DEDUP_CYCLES, cycles);
    reg_check(REG_DEDUP_CYCLES_H, 16'd0, "DEDUP_CYCLES_H after ten messages");
    if (cycles < 16'd80)
      error($sformatf("DEDUP_CYCLES %0d after ten messages, at least 80 expected", cycles));
    for (int n = 0; n < 10; n++)
      void'(push_fresh(8'h2F));
    wait_drain("counted messages after the copy");
    reg_check(REG_DEDUP_CYCLES, cycles, "DEDUP_CYCLES holds the copy");
    reg_check(REG_DEDUP_MESSAGES_H, 16'd0, "DEDUP_MESSAGES_H holds the copy");
    reg_check(REG_DEDUP_MESSAGES, 16'd20, "DEDUP_MESSAGES after twenty messages");
    reg_read(REG_DEDUP_CYCLES, data);
    if (data <= cycles)
      error($sformatf("DEDUP_CYCLES %0d after twenty messages, %0d after ten", data, cycles));
    check_ingress_full("dedup");
    check_egress_balance("dedup");
  endtask

  // ==========================================================================
  // time: grandmaster, servo, holdover, step, PPS and link delay
  // ==========================================================================

  // the two sources of the failover test, announced every 6 us while enabled
  static task automatic announce_keeper();
    announce_keeper_on = 1'b1;
    fork
      begin
        while (announce_keeper_on) begin
          if (keep_announcing[0]) void'(push_announce(1, 32'h0000_1111, 8'd10, 8'd5, 8'd3));
          if (keep_announcing[1]) void'(push_announce(2, 32'h0000_2222, 8'd20, 8'd5, 8'd3));
          if (keep_announcing[2]) void'(push_announce(3, 32'h0000_3333, 8'd5, 8'd5, 8'd3));
          #(6000.0);
        end
      end
    join_none
  endtask

  // Announces of the table test. Candidate 2 beats the nominal source on identity alone, 3 loses
  // on accuracy, 4 on class and the rest on priority, each with a lower identity. The best
  // candidate beats them all.
  static task automatic push_candidate(input int k);
    case (k)
      0:              void'(push_announce(1, 32'h0000_1111, 8'd10, 8'd5, 8'd3));
      1:              void'(push_announce(2, 32'h0000_2222, 8'd20, 8'd5, 8'd3));
      2:              void'(push_announce(7, 32'h0000_1000, 8'd10, 8'd5, 8'd3));
      3:              void'(push_announce(6, 32'h0000_0D00, 8'd10, 8'd5, 8'd4));
      4:              void'(push_announce(5, 32'h0000_0C00, 8'd10, 8'd6, 8'd0));
      BEST_CANDIDATE: void'(push_announce(11, 32'h0000_0001, 8'd1, 8'd1, 8'd1));
      default:        void'(push_announce(k + 4, 32'h0000_0100 * k, 8'(10 * k), 8'd1, 8'd1));
    endcase
  endtask

  static task automatic check_gm(input int link, input logic [31:0] identity, input string where);
    logic [31:0] value;
    logic [15:0] status;
    reg_read(REG_GM_STATUS, status);
    if (status != {1'b1, 11'd0, 4'(link)})
      error($sformatf("%s: GM_STATUS %04h, expected link %0d valid", where, status, link));
    reg_read32(REG_GM_IDENTITY, value);
    if (value != identity)
      error($sformatf("%s: GM_IDENTITY %08h, expected %08h", where, value, identity));
  endtask

  static function automatic longint saturate32(input longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  // The chip applied the sample at t_applied; the model learns it later and catches up. The
  // switch into holdover is followed as the pin rises.
  static function automatic void servo_apply(input int x, input real t_applied);
    longint previous;
    longint difference;
    previous = servo_in_holdover ? servo_average : servo_correction;
    if (servo_on) begin
      servo_integral = servo_integral + longint'(x) * longint'(servo_ki);
      servo_correction = saturate32(longint'(x) * longint'(servo_kp) + servo_integral);
      difference = servo_correction - servo_average;
      servo_average = servo_average + ((difference >= 0) ? difference / 256 : -((-difference + 255) / 256));
    end
    model_shift_ns(real'(servo_correction - previous) / 4294967296.0 *
                   (($realtime - t_applied) / core_period));
    model_increment = 40'(longint'(nominal_increment) + servo_correction);
    servo_in_holdover = 1'b0;
  endfunction

  static task automatic offset_sample(input int link, input string where, input bit applied,
                               input real model_error, output int x, output real t_applied);
    int      id;
    commit_t c;
    real     expected;
    real     origin;
    int      count;

    count = time_commits.size();
    id = push_gm_time(link, 0);
    wait_drain(where);
    if (time_commits.size() <= count) begin
      error($sformatf("%s: TIME message not committed", where));
      x = 0;
      t_applied = $realtime;
      return;
    end
    c = time_commits[time_commits.size() - 1];
    origin = real'(message_payload(c.beats));
    expected = origin + real'(chip_delay[link]) - chip_ns(c.rel_arrival);
    read_offset(x);
    t_applied = (c.t_arrival + last_copy_launch_time) / 2.0;
    if (applied)
      servo_apply(x, t_applied);
    if (applied) begin
      if (real'(x) - expected > 25.0 + calibration_spread + model_error ||
          expected - real'(x) > 25.0 + calibration_spread + model_error)
        error($sformatf("%s: OFFSET %0d ns, expected %0.1f ns", where, x, expected));
      else
        note($sformatf("%s: OFFSET %0d ns, expected %0.1f ns", where, x, expected));
    end
  endtask

  // A load lead_ns before a whole second: pps rises at that second for PPS_WIDTH, and with
  // quiet_ns set it rises no more in that time after the second. Only pin times are used,
  // because the chip time model does not reach so far.
  static task automatic pps_after_load(input longint second, input int width_units, input string where,
                                       input longint lead_ns = 5000, input real quiet_ns = 0.0);
    int  rises;
    real t_load;
    real t_expected;
    real t_rise;
    real width;

    rises = pps_rises;
    time_load(second - lead_ns);
    t_load = spi_edge_time[32];
    t_expected = t_load + real'(lead_ns) / chip_rate();
    while (pps_rises == rises && $realtime - t_load < real'(lead_ns) + 15000.0)
      #(10.0);
    if (pps_rises == rises) begin
      error($sformatf("%s: no pps within %0.0f ns of a load %0d ns before the second", where,
                      real'(lead_ns) + 15000.0, lead_ns));
      return;
    end
    t_rise = pps_rise_time;
    if (t_rise < t_expected - 50.0 || t_rise > t_expected + 200.0)
      error($sformatf("%s: pps %0.1f ns after the load, expected %0.1f ns", where,
                      t_rise - t_load, t_expected - t_load));
    while (pps && $realtime - t_rise < 1024.0 * width_units + 1000.0)
      #(5.0);
    width = (pps_fall_time - t_rise) * chip_rate();
    if (pps || width < 1024.0 * width_units - 2.0 * increment_ns() - 1.0 ||
        width > 1024.0 * width_units + 2.0 * increment_ns() + 1.0)
      error($sformatf("%s: pps high for %0.1f ns, PPS_WIDTH gives %0d ns", where, width, 1024 * width_units));
    if (quiet_ns > 0.0) begin
      #(t_rise + quiet_ns - $realtime);
      if (pps_rises != rises + 1)
        error($sformatf("%s: pps rose %0d times within %0.0f ns of the second, expected once", where,
                        pps_rises - rises, quiet_ns));
    end
  endtask

  // With a nominal increment of 0.5 ns, samples below the time pull the average increment just
  // under 0.5 ns, and holdover then runs the time at that rate. A time load calibrates the model
  // again afterwards.
  static task automatic holdover_on_average();
    ingress_item_t item;
    real           value [0:1];
    real           t_read [0:1];
    real           low;
    real           high;
    real           rate;
    real           expected_rate;

    reg_write(REG_NOMINAL_INC0 + 7'd2, 16'h0000);
    reg_write(REG_NOMINAL_INC0 + 7'd1, 16'h8000);
    reg_write(REG_NOMINAL_INC0, 16'h0000);
    nominal_increment = 40'h0_8000_0000;
    model_increment = nominal_increment;
    reg_write(REG_TK_CONTROL, 16'h0001);

    // the model learns the time again from a read, which is close enough at this rate
    read_time(value[0], low, high);
    calibration = ns_to_units(value[0]) - rel_at((spi_edge_time[8] + spi_edge_time[16] - 200.0) / 2.0);

    // the first sample ends holdover, the second moves the average
    for (int n = 0; n < 2; n++) begin
      item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'd1, 1'b0, next_seq[CHANNEL_TIME], 64'd0));
      next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
      item.auto_time = 1'b1;
      item.auto_offset = -2000.0;
      item.skip_payload = 1'b1;
      item.gap = 20;
      void'(push_item(item));
    end
    wait_drain("samples at 0.5 ns");
    if (holdover !== 1'b0)
      error("holdover high after samples at 0.5 ns");
    t_read[0] = $realtime;
    while (holdover !== 1'b1 && $realtime - t_read[0] < 60000.0)
      #(500.0);
    #(1000.0);
    if (holdover !== 1'b1)
      error("no holdover after samples at 0.5 ns");

    for (int k = 0; k < 2; k++) begin
      read_time(value[k], low, high);
      t_read[k] = (spi_edge_time[8] + spi_edge_time[16] - 200.0) / 2.0;
      if (k == 0)
        #(40000.0);
    end
    rate = (value[1] - value[0]) / (t_read[1] - t_read[0]);
    expected_rate = 0.5 / core_period;
    note($sformatf("holdover after samples at 0.5 ns: the time advances %0.4f ns per ns", rate));
    if (rate < expected_rate * 0.95 || rate > expected_rate * 1.05)
      error($sformatf("holdover after samples at 0.5 ns: the time advances %0.4f ns per ns, expected %0.4f",
                      rate, expected_rate));

    reg_write(REG_TK_CONTROL, 16'h0000);
    reg_write(REG_NOMINAL_INC0, 16'hE134);
    reg_write(REG_NOMINAL_INC0 + 7'd1, 16'h84CF);
    reg_write(REG_NOMINAL_INC0 + 7'd2, 16'h0007);
    nominal_increment = NOMINAL_INCREMENT;
    model_increment = NOMINAL_INCREMENT;
    time_load(64'd1_000_000_000 - 64'd5000);
    pps_calibrate(1.0e9, 20000.0, 1);
  endtask

  // A TIME message from the grandmaster's link with no destination set is taken as an offset
  // sample and leaves no copy. The servo is off, so the sample moves nothing but OFFSET and
  // holdover.
  static task automatic time_without_destinations();
    int      count;
    int      x;
    real     expected;
    real     t0;
    commit_t c;

    reg_write(REG_TIME_DESTINATIONS, 16'h0000);
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) + 900.0;
    count = time_commits.size();
    void'(push_gm_time(1, 0));
    for (int n = 0; n < 3; n++)
      void'(push_fresh(8'h9A));
    wait_drain("TIME message without destinations");
    if (time_commits.size() <= count) begin
      error("TIME message without destinations not committed");
      return;
    end
    c = time_commits[time_commits.size() - 1];
    expected = real'(message_payload(c.beats)) - chip_ns(c.rel_arrival);
    read_offset(x);
    if (real'(x) - expected > 25.0 + calibration_spread || expected - real'(x) > 25.0 + calibration_spread)
      error($sformatf("TIME message without destinations: OFFSET %0d ns, expected %0.1f ns", x, expected));
    if (holdover !== 1'b0)
      error("holdover high after a sample with the servo off");
    reg_check(REG_TK_IRQ_STATUS, 16'h0004, "holdover_exit on a sample with the servo off", 16'h0004);

    // back into holdover, as the next steps start from it
    t0 = $realtime;
    while (holdover !== 1'b1 && $realtime - t0 < 40.0 * 128.0 * core_period)
      #(500.0);
    if (holdover !== 1'b1)
      error("no holdover after HOLDOVER_TIMEOUT following a sample with the servo off");
    reg_write(REG_TIME_DESTINATIONS, 16'h0100);
  endtask

  // HOLDOVER_TIMEOUT 0 to 3, servo off. The sample age counts ticks, so a timeout rise of the pin
  // marks the tick grid, 128 clk_core cycles a step. Each sample ends holdover well between two
  // ticks, and holdover must rise again at the (HOLDOVER_TIMEOUT + 1)-th tick after the fall. Both
  // edges are taken at the pin. The sample's path through the chip is unknown for the first
  // sample, which is sent a quarter tick after the grid; the later ones aim at half a tick.
  static task automatic holdover_timeout_ticks();
    ingress_item_t item;
    real           tick;
    real           reference;
    real           grid;
    real           send;
    real           fall;
    real           rise;
    real           lead;
    real           phase;
    real           ahead;
    real           off_grid;
    int            ticks;

    tick      = 128.0 * core_period;
    reference = holdover_rise_time;
    grid      = reference;
    lead      = 0.0;
    if (holdover !== 1'b1 || reference < 0.0) begin
      error("holdover timeout ticks: no holdover from a timeout to start from");
      return;
    end

    for (int timeout = 0; timeout < 4; timeout++) begin
      reg_write(REG_HOLDOVER_TIMEOUT, 16'(timeout));

      // sample between two ticks
      ahead = $ceil(($realtime + 500.0 + lead - reference) / tick);
      send  = reference + (ahead + ((timeout == 0) ? 0.25 : 0.5)) * tick - lead;
      item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'd1, 1'b0, next_seq[CHANNEL_TIME], 64'd0));
      next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
      item.auto_time   = 1'b1;
      item.auto_offset = 0.0;
      item.not_before  = send;
      void'(push_item(item));

      // the pin falls at a clk_core edge, seen just after it
      do begin
        @(posedge clk_core);
        fall = $realtime;
        #(0.1);
      end while (holdover !== 1'b0 && fall - send < 2.0 * tick);
      if (holdover !== 1'b0) begin
        error($sformatf("HOLDOVER_TIMEOUT %0d: holdover stays high after a sample", timeout));
        return;
      end
      if (timeout == 0)
        lead = fall - send;
      wait_drain($sformatf("sample with HOLDOVER_TIMEOUT %0d", timeout));

      while (holdover_rise_time < fall && $realtime - fall < real'(timeout + 3) * tick)
        #(200.0);
      if (holdover_rise_time < fall) begin
        error($sformatf("HOLDOVER_TIMEOUT %0d: no holdover %0d ticks after a sample", timeout,
                        timeout + 3));
        return;
      end
      rise = holdover_rise_time;

      // ticks of the grid after the fall, the rise's included
      phase    = (fall - reference) / tick - $floor((fall - reference) / tick);
      ticks    = int'($floor((rise - reference) / tick + 0.5) - $floor((fall - reference) / tick));
      off_grid = (rise - grid) / core_period - 128.0 * $floor((rise - grid) / tick + 0.5);
      note($sformatf("HOLDOVER_TIMEOUT %0d: holdover %0.0f cycles after the sample, %0.0f cycles into its tick",
                     timeout, (rise - fall) / core_period, phase * 128.0));
      if (phase < 0.1 || phase > 0.9)
        error($sformatf("bench: sample %0.0f cycles into its tick, too close to a tick", phase * 128.0));
      if (off_grid > 0.5 || off_grid < -0.5)
        error($sformatf("HOLDOVER_TIMEOUT %0d: holdover rose %0.1f cycles from the tick grid", timeout,
                        off_grid));
      else if (ticks != timeout + 1)
        error($sformatf("HOLDOVER_TIMEOUT %0d: holdover rose at the tick %0d after the sample, expected %0d",
                        timeout, ticks, timeout + 1));
      reference = rise;
    end

    reg_write(REG_HOLDOVER_TIMEOUT, 16'd32);
  endtask

  static task automatic test_time();
    localparam longint LAST_SECOND = 64'd18_446_744_073_000_000_000;
    int          servo_offsets [0:5] = '{-2600, -1200, -3400, 2200, -700, 300};
    int          last_second_widths [0:2] = '{10, 0, 1};
    int          x;
    int          x_previous;
    real         t_applied;
    real         t_first;
    real         t_last;
    real         t_predicted;
    logic [15:0] data;
    int          delay;
    int          samples;
    int          delay_before;
    real         expected;
    ingress_item_t item;

    watchdog_ns = 1500000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    if (holdover !== 1'b1)
      error("holdover low with no grandmaster");

    // PPS after a time load
    reg_write(REG_PPS_WIDTH, 16'd4);
    time_load(64'd1_000_000_000 - 64'd5000);
    pps_calibrate(1.0e9, 20000.0, 4);
    reg_write(REG_PPS_WIDTH, 16'd1);
    check_time_read("after the time load");
    reg_check(REG_TK_IRQ_STATUS, 16'h0010, "pps interrupt", 16'h0010);
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);

    // grandmaster table: full with the two sources and candidates ranked against the nominal
    // source, then two more announces dropped, the better of them ahead of every entry
    reg_write(REG_ANNOUNCE_TIMEOUT, 16'd24);
    reg_write(REG_HOLDOVER_TIMEOUT, 16'd32);
    reg_write(REG_TIME_DESTINATIONS, 16'h0100);
    for (int k = 0; k < CANDIDATES; k++)
      push_candidate(k);
    push_candidate(BEST_CANDIDATE);
    push_candidate(CANDIDATES);
    wait_drain("announces");
    t_first = announce_commits[announce_commits.size() - 1].t_arrival;
    reg_check(REG_ANNOUNCE_DROPS, 16'd2, "ANNOUNCE_DROPS with the table full");
    check_gm(7, 32'h0000_1000, $sformatf("%0d candidates", CANDIDATES));
    reg_check(REG_TK_STATUS, 16'h0002, "gm_valid", 16'h0002);
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);
    reg_write(REG_TK_IRQ_ENABLE, 16'h0001);

    // only the two sources stay: the others time out
    keep_announcing[0] = 1'b1;
    keep_announcing[1] = 1'b1;
    announce_keeper();
    irq_rise_time = -1.0;
    while ($realtime - t_first < 24.0 * 128.0 * core_period + 8000.0)
      #(1000.0);
    check_gm(1, 32'h0000_1111, "after the announce timeout");
    if (irq_rise_time < t_first + 23.0 * 128.0 * core_period ||
        irq_rise_time > t_first + 27.0 * 128.0 * core_period)
      error($sformatf("gm_change %0.0f ns after the last announce of the old grandmaster, ANNOUNCE_TIMEOUT is %0.0f ns",
                      irq_rise_time - t_first, 24.0 * 128.0 * core_period));
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);

    // Freed entries take candidates ranked below the nominal source and then the best one,
    // which fills the table, so the next new identity is dropped again.
    for (int k = CANDIDATES; k < 2 * CANDIDATES - 3; k++)
      push_candidate(k);
    wait_drain("candidates in freed entries");
    check_gm(1, 32'h0000_1111, "candidates ranked below the nominal source");
    reg_check(REG_ANNOUNCE_DROPS, 16'd2, "ANNOUNCE_DROPS with free entries");
    push_candidate(BEST_CANDIDATE);
    wait_drain("better candidate");
    check_gm(11, 32'h0000_0001, "better candidate");
    reg_check(REG_ANNOUNCE_DROPS, 16'd2, "ANNOUNCE_DROPS as the table fills");
    push_candidate(2);
    wait_drain("table full again");
    reg_check(REG_ANNOUNCE_DROPS, 16'd3, "ANNOUNCE_DROPS with the table full again");
    check_gm(11, 32'h0000_0001, "table full again");
    for (int k = announce_commits.size() - 1; k >= 0; k--)
      if (message_payload(announce_commits[k].beats)[31:0] == 32'h0000_0001) begin
        t_last = announce_commits[k].t_arrival;
        break;
      end
    while ($realtime - t_last < 24.0 * 128.0 * core_period + 8000.0)
      #(1000.0);
    check_gm(1, 32'h0000_1111, "better candidate timed out");
    time_without_destinations();
    holdover_timeout_ticks();
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);
    holdover_on_average();

    // servo with large gains, so its corrections show in the next offset
    servo_kp = 32767;
    servo_ki = 256;
    servo_integral = 0;
    servo_correction = 0;
    servo_average = 0;
    reg_write(REG_SERVO_KP, 16'(servo_kp));
    reg_write(REG_SERVO_KI, 16'(servo_ki));
    reg_write(REG_TK_CONTROL, 16'h0001);
    reg_write(REG_TK_IRQ_ENABLE, 16'h0000);
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) + 4000.0;
    offset_sample(1, "first offset sample", 1'b1, 2.0, x, t_applied);
    if (holdover !== 1'b0)
      error("holdover high after an offset sample");
    reg_check(REG_TK_IRQ_STATUS, 16'h0004, "holdover_exit interrupt", 16'h0004);
    for (int n = 0; n < 2; n++) begin
      #(12000.0);
      offset_sample(1, $sformatf("offset sample %0d", n + 2), 1'b1, 8.0, x, t_applied);
    end

    // holdover after HOLDOVER_TIMEOUT ticks without a sample, on the average increment
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);
    while ($realtime - t_applied < 40.0 * 128.0 * core_period)
      #(1000.0);
    if (holdover !== 1'b1 || holdover_rise_time < t_applied)
      error("no holdover after HOLDOVER_TIMEOUT without samples");
    else if (holdover_rise_time < t_applied + 31.0 * 128.0 * core_period - 2000.0 ||
             holdover_rise_time > t_applied + 34.0 * 128.0 * core_period)
      error($sformatf("holdover %0.0f ns after the last sample, HOLDOVER_TIMEOUT is %0.0f ns",
                      holdover_rise_time - t_applied, 32.0 * 128.0 * core_period));
    reg_check(REG_TK_IRQ_STATUS, 16'h0002, "holdover_enter interrupt", 16'h0002);
    reg_check(REG_TK_STATUS, 16'h0001, "TK_STATUS holdover", 16'h0001);
    offset_sample(1, "offset after holdover", 1'b1, 10.0, x, t_applied);
    if (holdover !== 1'b0)
      error("holdover stays high after a sample");

    // a step to just before the next second, then PPS from the new time
    gm_base_t = $realtime;
    gm_base_ns = 2.0e9 - 25000.0;
    begin
      int  count;
      commit_t c;
      count = time_commits.size();
      item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'd1, 1'b0, next_seq[CHANNEL_TIME], 64'd0));
      next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
      item.gm_time = 1'b1;
      item.skip_payload = 1'b1;
      void'(push_item(item));
      wait_drain("step");
      read_offset(x);
      if (time_commits.size() > count) begin
        c = time_commits[time_commits.size() - 1];
        expected = real'(message_payload(c.beats)) - chip_ns(c.rel_arrival);
        if (real'(x) - expected > 40.0 + calibration_spread || expected - real'(x) > 40.0 + calibration_spread)
          error($sformatf("step: OFFSET %0d ns, expected %0.1f ns", x, expected));
      end
    end
    calibration = calibration + ns_to_units(real'(x));
    t_predicted = $realtime + (2.0e9 - chip_ns_at($realtime)) / (real'(model_increment) / 4294967296.0) * core_period;
    pps_calibrate(2.0e9, 40000.0, 1);
    if (pps_rise_time < t_predicted - calibration_spread - 20.0 ||
        pps_rise_time > t_predicted + 2.0 * core_period + calibration_spread + 20.0)
      error($sformatf("pps after the step at %0.1f ns, expected at %0.1f ns", pps_rise_time, t_predicted));
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) + 200.0;
    offset_sample(1, "offset after the step", 1'b1, 10.0, x, t_applied);

    // failover: the nominal source stops announcing
    reg_write(REG_TK_IRQ_STATUS, 16'h001F);
    reg_write(REG_TK_IRQ_ENABLE, 16'h0001);
    keep_announcing[0] = 1'b0;
    #(2000.0);
    t_last = $realtime;
    for (int k = announce_commits.size() - 1; k >= 0; k--)
      if (message_link(announce_commits[k].beats) == 4'd1) begin
        t_last = announce_commits[k].t_arrival;
        break;
      end
    irq_rise_time = -1.0;
    while ($realtime - t_last < 24.0 * 128.0 * core_period + 8000.0)
      #(1000.0);
    check_gm(2, 32'h0000_2222, "failover");
    if (irq_rise_time < t_last + 23.0 * 128.0 * core_period ||
        irq_rise_time > t_last + 27.0 * 128.0 * core_period)
      error($sformatf("failover %0.0f ns after the last announce of the nominal source", irq_rise_time - t_last));
    reg_write(REG_TK_IRQ_ENABLE, 16'h0000);
    x_previous = x;
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) + 7000.0;
    offset_sample(1, "TIME from the old source", 1'b0, 0.0, x, t_applied);
    if (x != x_previous)
      error($sformatf("OFFSET moved from %0d to %0d on a TIME message from a link that is not the grandmaster's", x_previous, x));
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) - 300.0;
    offset_sample(2, "offset from the redundant source", 1'b1, 10.0, x, t_applied);

    // samples of both signs and several sizes, each checked by the next
    foreach (servo_offsets[i]) begin
      #(12000.0);
      gm_base_t = $realtime;
      gm_base_ns = chip_ns_at($realtime) + real'(servo_offsets[i]);
      offset_sample(2, $sformatf("offset sample of %0d ns", servo_offsets[i]), 1'b1, 10.0, x, t_applied);
    end

    // the integral alone steers the time
    servo_kp = 0;
    servo_ki = 65535;
    reg_write(REG_SERVO_KP, 16'(servo_kp));
    reg_write(REG_SERVO_KI, 16'(servo_ki));
    for (int n = 0; n < 3; n++) begin
      #(12000.0);
      gm_base_t = $realtime;
      gm_base_ns = chip_ns_at($realtime) + 1500.0;
      offset_sample(2, $sformatf("integral sample %0d", n + 1), 1'b1, 10.0, x, t_applied);
    end
    keep_announcing[1] = 1'b0;
    #(24.0 * 128.0 * core_period + 10000.0);
    reg_check(REG_GM_STATUS, 16'h0000, "no grandmaster", 16'h8000);
    reg_check(REG_TK_STATUS, 16'h0001, "holdover without a grandmaster", 16'h0003);
    if (holdover !== 1'b1)
      error("holdover low without a grandmaster");
    reg_write(REG_TK_CONTROL, 16'h0000);

    // whole seconds far from zero: the next second after the load carries into bit 48, and
    // the end of the pulse carries into bit 32
    pps_after_load(64'd281_475_000_000_000, 1, "second across 2^48");
    pps_after_load(64'd2_279_206_000_000_000, 1, "pulse end across 2^32");

    // The last whole second below 2^64 gives one pulse. The second after it carries out of
    // 64 bits and is the wrap to zero, 0.71 s later.
    foreach (last_second_widths[k]) begin
      reg_write(REG_PPS_WIDTH, 16'(last_second_widths[k]));
      pps_after_load(LAST_SECOND, last_second_widths[k],
                     $sformatf("last second below 2^64, PPS_WIDTH %0d", last_second_widths[k]),
                     (k == 0) ? 64'd30_000 : 64'd5_000, 100000.0);
    end
    reg_write(REG_PPS_WIDTH, 16'd1);

    // a second that passes while the next one is recomputed after a load gives no pulse
    reg_write(REG_TK_IRQ_STATUS, 16'h0010);
    begin
      int rises;
      rises = pps_rises;
      time_load(64'd7_000_000_000 - 64'd300);
      #(4000.0);
      if (pps_rises != rises)
        error("pps for a second that passed while the next second was recomputed");
      reg_check(REG_TK_IRQ_STATUS, 16'h0000, "pps interrupt for a second passed in the recomputation",
                16'h0010);
    end
    time_load(64'd3_000_000_000 - 64'd5000);
    pps_calibrate(3.0e9, 20000.0, 1);

    // link delay by probes, with a backlog of about 30 messages in the TX FIFO
    reg_write(REG_PROBE_CHANNEL, 16'h00E5);
    reg_write(REG_PROBE_INTERVAL, 16'd2);
    responder_on[3] = 1'b1;
    responder_delay[3] = 350.0;
    responder_turnaround[3] = 200;
    responder_on[4] = 1'b1;
    responder_delay[4] = 800.0;
    responder_turnaround[4] = 64;
    probe_order_check = 1'b1;
    probe_spacing_check = 1'b1;
    reg_write(REG_PROBE_ENABLE, 16'h0018);
    item = new_item(make_message(responder_channel, TYPE_RESPONSE, 4'd3, 1'b0, responder_sequence,
                                 {16'd0, 48'(longint'(chip_ns_at($realtime) + 5.0e9))}));
    responder_sequence = responder_sequence + 11'd1;
    item.expect_discard = 1'b1;
    void'(push_item(item));
    wait_probes(3, 4, 20000.0);
    for (int episode = 0; episode < 3; episode++) begin
      probe_spacing_check = 1'b0;
      hold_egress();
      for (int n = 0; n < 30; n++)
        void'(push_fresh(8'h90));
      #(4500.0);
      release_egress();
      #(4000.0);
    end
    wait_probes(3, 19, 80000.0);
    wait_probes(4, 19, 10000.0);
    reg_write(REG_PROBE_ENABLE, 16'h0000);
    #(4000.0);
    wait_drain("probes");
    note($sformatf("probe departures within %0.1f ns of the chip time", probe_launch_error_max));
    for (int l = 3; l <= 4; l++) begin
      read_link(l, delay, samples);
      expected = expected_filtered_delay(l);
      if (samples != 16)
        error($sformatf("LINK_SAMPLES of link %0d is %0d, expected 16", l, samples));
      if (real'(delay) - expected > 26.0 || expected - real'(delay) > 26.0)
        error($sformatf("LINK_DELAY of link %0d is %0d ns, the round trips at the pins give %0.1f ns",
                        l, delay, expected));
      else
        note($sformatf("link %0d delay %0d ns, pins give %0.1f ns", l, delay, expected));
      delay_before = delay;
      reg_write(REG_LINK_ASYMMETRY, (l == 3) ? 16'hFFD8 : 16'h0019);
      read_link(l, delay, samples);
      if (delay != delay_before + ((l == 3) ? -40 : 25))
        error($sformatf("LINK_DELAY of link %0d is %0d ns with LINK_ASYMMETRY, expected %0d", l, delay,
                        delay_before + ((l == 3) ? -40 : 25)));
      chip_delay[l] = delay;
      chip_delay_known[l] = 1'b1;
    end
    reg_check(REG_SAMPLE_DISCARDS, 16'(model_sample_discards), "SAMPLE_DISCARDS");

    // TIME messages from links 3 and 4 back to back, each corrected by its own link's delay
    for (int n = 0; n < 6; n++)
      void'(push_time(3 + n % 2, 1'b0, real'(rand_range(-300, 300))));
    wait_drain("TIME messages from two probed links");

    // after the highest enabled link the probes return to the lowest, for every lowest link
    responder_on[3] = 1'b0;
    responder_on[4] = 1'b0;
    reg_write(REG_PROBE_INTERVAL, 16'd1);
    for (int k = 0; k < 15; k++) begin
      int seen_before;
      seen_before = probes_seen[k];
      reg_write(REG_PROBE_ENABLE, 16'h8000 | 16'(1 << k));
      wait_probes(k, seen_before + 2, 12000.0);
    end
    reg_write(REG_PROBE_ENABLE, 16'h0000);
    #(3000.0);
    wait_drain("probes to every lowest link");

    // a grandmaster on the probed link: origin corrected by its one-way delay
    reg_write(REG_TK_CONTROL, 16'h0001);
    keep_announcing[2] = 1'b1;
    #(7000.0);
    check_gm(3, 32'h0000_3333, "grandmaster on link 3");
    gm_base_t = $realtime;
    gm_base_ns = chip_ns_at($realtime) + 150.0;
    begin
      int      count;
      commit_t c;
      count = time_commits.size();
      void'(push_gm_time(3, int'(expected_filtered_delay(3))));
      wait_drain("TIME over a probed link");
      read_offset(x);
      c = time_commits[time_commits.size() - 1];
      expected = real'(message_payload(c.beats)) + real'(chip_delay[3]) - chip_ns(c.rel_arrival);
      if (real'(x) - expected > 25.0 + calibration_spread + 10.0 ||
          expected - real'(x) > 25.0 + calibration_spread + 10.0)
        error($sformatf("OFFSET %0d ns for link 3, expected %0.1f ns", x, expected));
    end
    keep_announcing[2] = 1'b0;
    announce_keeper_on = 1'b0;
    wait_drain("time end");
    check_ingress_full("time");
  endtask

  // ==========================================================================
  // mbist: memory test at reset, from SPI, with faults
  // ==========================================================================

  // Each port reset completes without its link clock, and a release shows only once that clock
  // runs again. A hold or a memory test start in that interval finds both ports still in reset.
  static task automatic ports_without_link_clocks();
    logic [15:0] cycles;

    reg_write(REG_IRQ_STATUS, 16'h0007);
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, "ingress port release");
    poll_status(1, 1'b0, "egress port release");
    rx_clock_on = 1'b0;
    tx_clock_on = 1'b0;
    #(200.0);
    reg_write(REG_CONTROL, 16'h0003);
    poll_status(0, 1'b1, "ingress port reset without rx_clk");
    poll_status(1, 1'b1, "egress port reset without tx_clk");

    // released, then held again before the link clocks return
    reg_write(REG_CONTROL, 16'h0000);
    #(2000.0);
    reg_check(REG_STATUS, 16'h0003, "port releases without link clocks", 16'h0003);
    reg_write(REG_CONTROL, 16'h0003);
    #(500.0);
    reg_check(REG_STATUS, 16'h0003, "ports held again without link clocks", 16'h0003);
    rx_clock_on = 1'b1;
    tx_clock_on = 1'b1;
    #(2000.0);
    reg_check(REG_STATUS, 16'h0003, "ports held again as the link clocks return", 16'h0003);

    // released again, then a memory test that the status still allows; the port stays in
    // reset until the test ends, even once its clock returns
    rx_clock_on = 1'b0;
    tx_clock_on = 1'b0;
    #(200.0);
    reg_write(REG_CONTROL, 16'h0000);
    #(500.0);
    reg_write(REG_CONTROL, 16'h0010);
    reg_check(REG_MBIST_STATUS, 16'h0200, "test started by the status of released ports", 16'h077F);
    rx_clock_on = 1'b1;
    tx_clock_on = 1'b1;
    #(2000.0);
    reg_check(REG_MBIST_STATUS, 16'h0200, "test running as the link clocks return", 16'h077F);
    reg_check(REG_STATUS, 16'h0003, "released ports during the test", 16'h0003);
    wait_mbist_done("memory test with released ports and no link clocks", 7'h00, cycles);
    reg_check(REG_IRQ_STATUS, 16'h0001, "mbist_done alone", 16'h0007);
    reg_write(REG_IRQ_STATUS, 16'h0007);
    poll_status(0, 1'b0, "ingress port release after the test");
    poll_status(1, 1'b0, "egress port release after the test");

    // the start that releases both ports, with the link clocks running
    reg_write(REG_CONTROL, 16'h0003);
    poll_status(0, 1'b1, "ingress port reset");
    poll_status(1, 1'b1, "egress port reset");
    reg_write(REG_CONTROL, 16'h0010);
    reg_check(REG_MBIST_STATUS, 16'h0200, "test started by the write that releases the ports", 16'h077F);
    reg_check(REG_STATUS, 16'h0003, "ports released by the start during the test", 16'h0003);
    wait_mbist_done("memory test started by the write that releases the ports", 7'h00, cycles);
    reg_check(REG_IRQ_STATUS, 16'h0001, "mbist_done alone", 16'h0007);
    reg_write(REG_IRQ_STATUS, 16'h0007);
    poll_status(0, 1'b0, "ingress port release after the test");
    poll_status(1, 1'b0, "egress port release after the test");
    reg_write(REG_CONTROL, 16'h0003);
    poll_status(0, 1'b1, "ingress port reset");
    poll_status(1, 1'b1, "egress port reset");
  endtask

  // A start that meets the ingress port leaving reset is judged by the status in that cycle:
  // refused with the port running, or accepted and the port held again until the test ends.
  // The return of rx_clk comes later at each try, in steps shorter than a clk_core cycle, until
  // a start is accepted.
  static task automatic start_as_port_leaves_reset();
    logic [15:0] status;
    logic [15:0] cycles;
    logic [15:0] cycles_before;
    bit          accepted;
    real         lead;
    int          tries;

    reg_read(REG_MBIST_CYCLES, cycles_before);
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < START_TRIES) begin
      lead = START_LEAD_FIRST - 5.0 * real'(tries);
      rx_clock_on = 1'b0;
      #(100.0);
      reg_write(REG_CONTROL, 16'h0003);
      poll_status(0, 1'b1, "ingress port reset without rx_clk");
      reg_write(REG_CONTROL, 16'h0002);
      reg_write(REG_IRQ_STATUS, 16'h0007);
      #(100.0);

      // the start's last edge comes 1,260 ns after its request
      fork
        begin
          #(1260.0 - lead);
          rx_clock_on = 1'b1;
        end
      join_none
      reg_write(REG_CONTROL, 16'h0012);
      reg_read(REG_MBIST_STATUS, status);
      if (status[10]) begin
        if (status[9] || status[8] != 1'b1 || status[6:0] != 7'h00)
          error($sformatf("refused start: MBIST_STATUS %04h, expected refused and done only", status));
        reg_check(REG_IRQ_STATUS, 16'h0004, "mbist_refused alone", 16'h0007);
        reg_check(REG_MBIST_CYCLES, cycles_before, "MBIST_CYCLES after a refused start");
        poll_status(0, 1'b0, "ingress port running after a refused start");
      end else begin
        accepted = 1'b1;
        if (tries == 0)
          error("bench: the first start in the sweep is accepted, so it misses the port's release");
        note($sformatf("start accepted with rx_clk back %0.1f ns before its last edge", lead));
        if (!status[9])
          error($sformatf("start neither refused nor running: MBIST_STATUS %04h", status));
        reg_check(REG_STATUS, 16'h0003, "ports during a test started as the ingress port leaves reset",
                  16'h0003);
        wait_mbist_done("memory test started as the ingress port leaves reset", 7'h00, cycles);
        reg_check(REG_IRQ_STATUS, 16'h0001, "mbist_done alone", 16'h0007);
        poll_status(0, 1'b0, "ingress port release after the test");
        reg_check(REG_STATUS, 16'h0002, "egress port held after the test", 16'h0002);
      end
      tries++;
    end
    if (!accepted)
      error($sformatf("no start accepted in %0d tries as the ingress port leaves reset", tries));
    reg_write(REG_IRQ_STATUS, 16'h0007);
    reg_write(REG_CONTROL, 16'h0003);
    poll_status(0, 1'b1, "ingress port reset");
  endtask

  static task automatic test_mbist();
    logic [15:0] cycles;
    logic [15:0] cycles_before;
    logic [15:0] data;
    int          delay;
    int          samples;

    watchdog_ns = 1400000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    reg_check(REG_IRQ_STATUS, 16'h0001, "mbist_done interrupt after rst_n", 16'h0007);
    reg_write(REG_IRQ_STATUS, 16'h000F);
    reg_write(REG_IRQ_ENABLE, 16'h0007);

    // fill windows, log and delay samples
    reg_write(REG_PROBE_CHANNEL, 16'h00E7);
    reg_write(REG_PROBE_INTERVAL, 16'd1);
    responder_on[5] = 1'b1;
    responder_delay[5] = 200.0;
    responder_turnaround[5] = 50;
    // a short link whose round trip lies just above its turnaround
    responder_on[6] = 1'b1;
    responder_delay[6] = 40.0;
    responder_turnaround[6] = 16'h0410;
    reg_write(REG_PROBE_ENABLE, 16'h0060);
    for (int s = 0; s < 40; s++)
      void'(push_data(8'h90, 1'b0, 11'(s), 3));
    wait_probes(5, 18, 60000.0);
    wait_probes(6, 18, 10000.0);
    reg_write(REG_PROBE_ENABLE, 16'h0000);
    #(3000.0);
    wait_drain("fill before the memory test");
    for (int l = 5; l <= 6; l++) begin
      real expected;
      read_link(l, delay, samples);
      expected = expected_filtered_delay(l);
      if (samples != 16)
        error($sformatf("LINK_SAMPLES %0d of link %0d before the memory test", samples, l));
      if (real'(delay) - expected > 26.0 || expected - real'(delay) > 26.0)
        error($sformatf("LINK_DELAY of link %0d is %0d ns, the round trips at the pins give %0.1f ns",
                        l, delay, expected));
    end
    reg_read(REG_MBIST_CYCLES, cycles_before);

    // refused while the links run
    reg_write(REG_CONTROL, 16'h0010);
    reg_check(REG_MBIST_STATUS, 16'h0500, "start refused with the links running", 16'h077F);
    reg_check(REG_IRQ_STATUS, 16'h0004, "mbist_refused interrupt", 16'h0007);
    if (irq !== 1'b1)
      error("irq low with mbist_refused set and enabled");
    reg_check(REG_MBIST_CYCLES, cycles_before, "MBIST_CYCLES after a refused start");
    reg_check(REG_LOG_COUNT, 16'(model_log_count), "LOG_COUNT after a refused start");
    read_link(5, delay, samples);
    if (samples != 16)
      error($sformatf("LINK_SAMPLES %0d after a refused start", samples));
    reg_write(REG_IRQ_STATUS, 16'h0007);
    #(200.0);
    if (irq !== 1'b0)
      error("irq high after the interrupts were cleared");

    // refused with the ingress port alone in reset; a port reset starts nothing
    reg_write(REG_CONTROL, 16'h0001);
    poll_status(0, 1'b1, "ingress port reset");
    reg_check(REG_MBIST_STATUS, 16'h0500, "port reset starts no test", 16'h077F);
    reg_write(REG_CONTROL, 16'h0011);
    reg_check(REG_MBIST_STATUS, 16'h0500, "start refused with the egress port running", 16'h077F);
    reg_write(REG_IRQ_STATUS, 16'h0007);

    // accepted with both ports in reset and the link clocks running
    reg_write(REG_CONTROL, 16'h0003);
    poll_status(1, 1'b1, "egress port reset");
    reg_write(REG_CONTROL, 16'h0013);
    reg_check(REG_MBIST_STATUS, 16'h0200, "test running", 16'h077F);
    reg_check(REG_LOG_WRITE_INDEX, 16'(model_log_index), "LOG_WRITE_INDEX during the test");
    reg_check(REG_LOG_COUNT, 16'(model_log_count), "LOG_COUNT during the test");
    for (int k = 0; k < 8; k++)
      reg_check(REG_LOG_DATA0 + 7'(k), 16'h0000, "LOG_DATA copied during the test");
    wait_mbist_done("memory test with the link clocks running", 7'h00, cycles);
    reg_check(REG_IRQ_STATUS, 16'h0001, "mbist_done interrupt", 16'h0007);
    reg_write(REG_IRQ_STATUS, 16'h0007);
    reg_check(REG_LOG_WRITE_INDEX, 16'h0000, "LOG_WRITE_INDEX after the test");
    reg_check(REG_LOG_COUNT, 16'h0000, "LOG_COUNT after the test");
    read_link(5, delay, samples);
    if (samples != 0 || delay != 0)
      error($sformatf("link 5 keeps %0d samples and %0d ns after the test", samples, delay));
    clear_windows();
    clear_link_samples();
    model_log_index = 0;
    model_log_count = 0;

    // with the link clocks stopped
    rx_clock_on = 1'b0;
    tx_clock_on = 1'b0;
    #(200.0);
    reg_write(REG_CONTROL, 16'h0013);
    wait_mbist_done("memory test with the link clocks stopped", 7'h00, cycles);
    rx_clock_on = 1'b1;
    tx_clock_on = 1'b1;
    #(200.0);

    // one memory at a time reports a fault
    for (int k = 0; k < 7; k++) begin
      reg_write(REG_MBIST_INJECT, 16'(1 << k));
      reg_write(REG_CONTROL, 16'h0013);
      wait_mbist_done($sformatf("memory test with a fault in memory %0d", k), 7'(1 << k), cycles);
      reg_check(REG_IRQ_STATUS, 16'h0003, "mbist_done and mbist_fail interrupts", 16'h0007);
      reg_write(REG_IRQ_STATUS, 16'h0007);
    end
    reg_write(REG_MBIST_INJECT, 16'h0000);
    reg_write(REG_CONTROL, 16'h0013);
    wait_mbist_done("memory test after the faults", 7'h00, cycles);
    ports_without_link_clocks();
    start_as_port_leaves_reset();

    // back in service: windows empty, old sequences forwarded again
    reg_write(REG_CONTROL, 16'h0000);
    poll_status(0, 1'b0, "ingress port release");
    poll_status(1, 1'b0, "egress port release");
    for (int s = 0; s < 20; s++)
      void'(push_data(8'h90, 1'b0, 11'(s)));
    wait_drain("after the memory tests");
    reg_check(REG_LOG_COUNT, 16'(model_log_count), "LOG_COUNT after the memory tests");
    check_log_entry(0, 1'b0, "first log entry after the memory tests");
    check_ingress_full("mbist");
    check_egress_balance("mbist");

    // Test mode is specified only for scan, so the chip is shifted briefly with random data
    // and must come back whole from rst_n.
    bench_armed = 1'b0;
    test_mode = 1'b1;
    #(200.0);
    scan_en = 1'b1;
    repeat (100) begin
      @(posedge clk_core);
      rx_data <= 16'(rand32());
    end
    scan_en = 1'b0;
    #(200.0);
    test_mode = 1'b0;
    chip_reset();
    wait_startup();
    for (int s = 0; s < 10; s++)
      void'(push_fresh(8'h91));
    wait_drain("after test mode");
    check_ingress_full("after test mode");
  endtask

  // ==========================================================================
  // mbist_faults: a stuck read data bit in each memory in turn
  // ==========================================================================

  static function automatic string fail_text(input logic [6:0] fail);
    string text;
    text = "";
    for (int b = 6; b >= 0; b--)
      text = {text, fail[b] ? "1" : "0"};
    return text;
  endfunction

  static task automatic plant_fault(input int memory);
    fault_request = memory;
    #(1.0);
    if (fault_planted != memory) begin
      if (memory < 0)
        error("the planted fault was not released");
      else
        error($sformatf("no fault planted in memory %0d, +test=mbist_faults needs helsingor_fault_tb",
                        memory));
      finish_run();
    end
  endtask

  // MBIST_STATUS is read back to back from the start, so the time of the read that sees done
  // bounds the test's length from above without the chip's own count.
  static task automatic memory_test_result(input string where, input real started,
                                           input logic [6:0] expected_fail, output logic [6:0] fail,
                                           output int cycles, output int bound);
    logic [15:0] status;
    logic [15:0] count;

    do
      reg_read(REG_MBIST_STATUS, status);
    while (!status[8] && $realtime - started < 25000.0 * core_period);
    bound = int'($ceil(($realtime - started) / core_period));
    fail = status[6:0];
    reg_read(REG_MBIST_CYCLES, count);
    cycles = int'(count);

    if (!status[8])
      error($sformatf("%s: memory test not done after %0d cycles", where, bound));
    if (status[9] || status[10])
      error($sformatf("%s: MBIST_STATUS %04h, busy or refused with done", where, status));
    if (fail != expected_fail)
      error($sformatf("%s: fail bits %s, expected %s", where, fail_text(fail),
                      fail_text(expected_fail)));
    if (cycles == 0 || cycles > 20000)
      error($sformatf("%s: MBIST_CYCLES %0d, limit 20000", where, cycles));
    if (cycles > bound)
      error($sformatf("%s: MBIST_CYCLES %0d, more than the %0d cycles since the start", where, cycles,
                      bound));
    if (bound > 20000)
      error($sformatf("%s: done seen %0d cycles after the start, limit 20000", where, bound));
    reg_check(REG_IRQ_STATUS, expected_fail != 7'h00 ? 16'h0003 : 16'h0001,
              $sformatf("%s: mbist_done and mbist_fail", where), 16'h0007);
    reg_write(REG_IRQ_STATUS, 16'h0007);
  endtask

  static task automatic spi_memory_test(input string where, input logic [6:0] expected_fail,
                                        output logic [6:0] fail, output int cycles, output int bound);
    real started;

    reg_write(REG_CONTROL, 16'h0003);
    poll_status(0, 1'b1, $sformatf("%s: ingress port reset", where));
    poll_status(1, 1'b1, $sformatf("%s: egress port reset", where));
    started = $realtime;
    reg_write(REG_CONTROL, 16'h0013);
    reg_check(REG_MBIST_STATUS, 16'h0200, $sformatf("%s: started", where), 16'h0700);
    memory_test_result(where, started, expected_fail, fail, cycles, bound);
  endtask

  static task automatic reset_memory_test(input string where, input logic [6:0] expected_fail,
                                          output logic [6:0] fail, output int cycles, output int bound);
    real started;

    started = $realtime;
    chip_reset();
    reg_check(REG_MBIST_STATUS, 16'h0200, $sformatf("%s: started", where), 16'h0700);
    memory_test_result(where, started, expected_fail, fail, cycles, bound);
    if (cycles < 5152 || cycles > 5156)
      error($sformatf("%s: MBIST_CYCLES %0d, the test after rst_n takes 5152 to 5156", where, cycles));
    wait_ingress_credits(36, 20000.0, $sformatf("%s: after the memory test", where));
    ingress_pause = 1'b0;
  endtask

  // Each memory's SPI run follows a run that reported another memory, so fail bits left over
  // from the previous test cannot pass for a detection.
  static task automatic test_mbist_faults();
    string      fault_text [0:6];
    logic [6:0] spi_fail [0:6];
    int         spi_cycles [0:6];
    int         spi_bound [0:6];
    logic [6:0] reset_fail [0:6];
    int         reset_cycles [0:6];
    int         reset_bound [0:6];
    bit         memory_ok [0:6];
    logic [6:0] fail;
    int         cycles;
    int         bound;
    int         errors_before;
    int         misses;

    watchdog_ns = 1500000.0;
    clocks_configured = 1'b1;
    chip_reset();
    wait_startup();
    reg_write(REG_IRQ_STATUS, 16'h000F);

    // one memory at a time
    for (int k = 0; k < 7; k++) begin
      string where;
      errors_before = error_count;
      plant_fault(k);
      fault_text[k] = $sformatf("%s[%0d] stuck at %0d", fault_pin, fault_bit, fault_value);
      where = $sformatf("memory %0d (%s), %s", k, memory_names[k], fault_text[k]);
      note($sformatf("fault planted: %s", where));
      spi_memory_test({where, ", from SPI"}, 7'(1 << k), spi_fail[k], spi_cycles[k], spi_bound[k]);
      reset_memory_test({where, ", from rst_n"}, 7'(1 << k), reset_fail[k], reset_cycles[k],
                        reset_bound[k]);
      memory_ok[k] = error_count == errors_before;
    end

    // fault released, all pass
    plant_fault(-1);
    spi_memory_test("after the faults, from SPI", 7'h00, fail, cycles, bound);
    reset_memory_test("after the faults, from rst_n", 7'h00, fail, cycles, bound);

    // per-memory table
    misses = 0;
    $display("");
    $display("Memory test with one stuck read data bit per memory (limit 20000 cycles)");
    $display("bound: clk_core cycles from the start to the MBIST_STATUS read that saw done");
    $display("%-3s %-17s %-22s %-26s %-26s %s", "", "", "", "from rst_n", "from SPI", "");
    $display("%-3s %-17s %-22s %-8s %7s %7s   %-8s %7s %7s   %s", "mem", "name", "fault", "fail 6:0",
             "cycles", "bound", "fail 6:0", "cycles", "bound", "verdict");
    for (int k = 0; k < 7; k++) begin
      if (!memory_ok[k])
        misses++;
      // The numbers are formatted apart from the names because the simulator carries the
      // left-justify flag of a %-s over to a later %d.
      $display("%-3d %-17s %-22s %s", k, memory_names[k], fault_text[k],
               $sformatf("%s  %7d %7d   %s  %7d %7d   %s", fail_text(reset_fail[k]), reset_cycles[k],
                         reset_bound[k], fail_text(spi_fail[k]), spi_cycles[k], spi_bound[k],
                         memory_ok[k] ? "pass" : "FAIL"));
    end
    $display("mbist_faults: %0d passed, %0d failed", 7 - misses, misses);
    $display("");
  endtask
