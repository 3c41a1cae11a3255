// ============================================================================
// bench_processes.svh: clocks, link models and monitors
// ============================================================================

  // ==========================================================================
  // Clock sources
  // ==========================================================================

  // Edges are placed on an ideal grid kept in real numbers, so a period that is not a whole
  // number of picoseconds still averages out exactly.
  initial begin : core_clock_source
    real next_edge;
    wait (clocks_configured);
    next_edge = $realtime + core_start;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin : rx_clock_source
    real next_edge;
    wait (clocks_configured);
    next_edge = $realtime + rx_start;
    forever begin
      #(next_edge - $realtime);
      if (!rx_clock_on && !rx_clk) begin
        wait (rx_clock_on);
        next_edge = $realtime + rx_period / 2.0;
        continue;
      end
      rx_clk = ~rx_clk;
      next_edge = next_edge + rx_period / 2.0;
    end
  end

  initial begin : tx_clock_source
    real next_edge;
    wait (clocks_configured);
    next_edge = $realtime + tx_start;
    forever begin
      #(next_edge - $realtime);
      if (!tx_clock_on && !tx_clk_in) begin
        wait (tx_clock_on);
        next_edge = $realtime + tx_period / 2.0;
        continue;
      end
      tx_clk_in = ~tx_clk_in;
      next_edge = next_edge + tx_period / 2.0;
    end
  end

  // ==========================================================================
  // Chip time model
  // ==========================================================================

  initial
    for (int i = 0; i < 2048; i++)
      ring_time[i] = -1.0;

  always @(posedge clk_core) begin
    model_rel = model_rel + {56'd0, model_increment};
    ring_head = (ring_head + 1) % 2048;
    ring_time[ring_head] = $realtime;
    ring_rel[ring_head]  = model_rel;
  end

  // ==========================================================================
  // SPI master
  // ==========================================================================

  // Edge i is the i-th rising edge of the frame. MISO is sampled half a period after the
  // edge that launched it, which is the value the master takes at the next rising edge.
  initial begin : spi_master
    logic [31:0] frame;
    logic [15:0] read_data;

    forever begin
      wait (spi_request);
      frame = {spi_request_write, spi_request_address, 8'h00,
               spi_request_write ? spi_request_data : 16'h0000};
      read_data = 16'h0000;

      if (spi_random_phase)
        #(real'(bench::rand32() % 40000) / 1000.0);
      if ($realtime - spi_cs_high_since < spi_period)
        #(spi_period - ($realtime - spi_cs_high_since));

      spi_cs_n = 1'b0;
      spi_mosi = frame[31];
      #(spi_period / 2.0);

      for (int i = 1; i <= spi_request_edges; i++) begin
        spi_sclk = 1'b1;
        spi_edge_time[i] = $realtime;
        #(spi_period / 2.0);
        spi_sclk = 1'b0;
        if (i >= 16 && i <= 31) begin
          read_data[31 - i] = spi_miso;
          if (spi_request_write && spi_miso !== 1'b0)
            bench::error($sformatf("spi_miso high during a write frame to %02h", spi_request_address));
        end else if (i < 16 && spi_miso !== 1'b0)
          bench::error($sformatf("spi_miso high before the read data, edge %0d", i));
        if (i < 32)
          spi_mosi = frame[31 - i];
        if (i < spi_request_edges)
          #(spi_period / 2.0);
      end

      // chip select rises at the falling edge after the last rising edge, the earliest allowed
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_cs_high_since = $realtime;
      spi_result = read_data;
      spi_request = 1'b0;
    end
  end

  // ==========================================================================
  // Ingress sender
  // ==========================================================================

  // Beats are launched 2 ns after a rising edge of rx_clk, inside the input budget, and the
  // chip samples them at the next edge. Idle cycles carry random data with rx_valid low.
  initial begin : ingress_sender
    ingress_item_t current;
    int            state;
    int            beat;
    int            wait_count;
    logic [15:0]   crc_beat;
    logic [15:0]   beat_value;
    bit            driven;
    logic [15:0]   driven_data;
    int            driven_id;
    int            driven_beat;
    real           t_edge;
    real           t_sample;
    bit            reset_at_edge;
    real           origin;

    state = 0;
    beat = 0;
    wait_count = 0;
    driven = 1'b0;
    crc_beat = '0;
    wait (clocks_configured);
    forever begin
      @(posedge rx_clk);
      t_edge = $realtime;
      reset_at_edge = rst_n;
      #(rx_drive_delay);
      if (driven && reset_at_edge && bench_armed)
        bench::framing_beat(driven_data, t_edge, bench::rel_at(t_edge), driven_id, driven_beat);
      driven = 1'b0;
      // busy until the chip has sampled the last beat, so a drain never misses its commit
      if (state == 0)
        sender_busy = 1'b0;
      if (!rst_n) begin
        state = 0;
        sender_busy = 1'b0;
        rx_valid = 1'b0;
        rx_data = 16'h0000;
        continue;
      end

      t_sample = t_edge + rx_period;
      if (state == 0 && bench::pick_item(current)) begin
        sender_busy = 1'b1;
        wait_count = current.gap;
        beat = 0;
        state = 1;
      end

      if (state == 1 && wait_count == 0) begin
        if (beat == 0 && !current.raw) begin
          if (current.gm_time) begin
            origin = bench::gm_time_at(t_sample) - real'(current.gm_delay);
            current.beats = bench::with_payload(current.beats, 64'(longint'(origin)));
          end else if (current.auto_time) begin
            origin = bench::chip_ns_at(t_edge) + (t_sample - t_edge) * bench::chip_rate() + current.auto_offset;
            current.beats = bench::with_payload(current.beats, 64'(longint'(origin)));
          end
          crc_beat = bench::crc16(current.beats) ^ (current.bad_crc ? 16'h8001 : 16'h0000);
          sent_items[current.id] = current;
        end
        beat_value = current.raw ? current.beats[0] : ((beat < 6) ? current.beats[beat] : crc_beat);
        rx_valid    = 1'b1;
        rx_data     = beat_value;
        driven      = 1'b1;
        driven_data = beat_value;
        driven_id   = current.raw ? -2 : current.id;
        driven_beat = beat;
        sender_beat = beat;
        beat++;
        if (current.raw || beat == 7)
          state = 0;
        else
          wait_count = current.beat_gap;
      end else begin
        if (state == 1)
          wait_count--;
        rx_valid = 1'b0;
        rx_data  = 16'(bench::rand32());
      end
    end
  end

  // ==========================================================================
  // Egress credits to the chip
  // ==========================================================================

  initial begin : egress_credit_source
    bit driven_credit;
    driven_credit = 1'b0;
    wait (clocks_configured);
    forever begin
      @(posedge rx_clk);
      if (driven_credit && rst_n && bench_armed)
        egress_given++;
      #(rx_drive_delay);
      if (rst_n && bench_armed && egress_credit_pending > 0) begin
        rx_credit = 1'b1;
        egress_credit_pending--;
        driven_credit = 1'b1;
      end else begin
        rx_credit = 1'b0;
        driven_credit = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Egress receiver
  // ==========================================================================

  // Outputs change after a rising edge of tx_clk_out, so the value half a nanosecond later is
  // the one the router takes at the next edge; the launching edge is kept as the departure.
  initial begin : egress_receiver
    message_t    m;
    logic [15:0] crc_beat;
    int          beat;
    real         t_edge;
    real         t_launch;
    logic [95:0] rel_launch;

    beat = 0;
    m = '0;
    crc_beat = '0;
    t_launch = 0.0;
    rel_launch = '0;
    wait (clocks_configured);
    forever begin
      @(posedge tx_clk_out);
      t_edge = $realtime;
      #(0.5);
      if (!rst_n || !bench_armed) begin
        beat = 0;
        egress_busy = 1'b0;
        continue;
      end

      if (tx_credit === 1'b1) begin
        ingress_credits++;
        ingress_credits_returned++;
        if (ingress_credits_returned == credit_watch_number)
          credit_watch_time = t_edge;
        if (ingress_credits > ingress_credit_limit)
          bench::error($sformatf("router holds %0d ingress credits, more than %0d", ingress_credits,
                          ingress_credit_limit));
      end

      if (beat > 0) begin
        if (tx_valid !== 1'b1) begin
          bench::error($sformatf("tx_valid low at beat %0d of a message", beat));
          beat = 0;
          egress_busy = 1'b0;
        end else begin
          if (beat < 6)
            m[beat] = tx_data;
          else
            crc_beat = tx_data;
          beat++;
          if (beat == 7) begin
            beat = 0;
            egress_busy = 1'b0;
            bench::egress_message(m, crc_beat, t_launch, rel_launch);
          end
        end
      end else if (tx_valid === 1'b1) begin
        if (egress_silent_check)
          bench::error("message sent while the egress port is in reset");
        t_launch = t_edge;
        rel_launch = bench::rel_at(t_edge);
        m[0] = tx_data;
        beat = 1;
        egress_busy = 1'b1;
        if (egress_given - egress_received <= 0)
          bench::error($sformatf("message started with no egress credit (given %0d, used %0d)",
                          egress_given, egress_received));
        egress_received++;
      end else if (tx_data !== 16'h0000)
        bench::error($sformatf("tx_data %04h between messages", tx_data));
    end
  end

  // forwarded clock
  always @(posedge tx_clk_in) begin
    #(0.2);
    if (bench_armed && tx_clk_out !== 1'b1)
      bench::error("tx_clk_out does not follow tx_clk_in");
  end

  // ==========================================================================
  // Board outputs
  // ==========================================================================

  always @(posedge pps)
    if (bench_armed) begin
      pps_rise_time = $realtime;
      pps_rises++;
    end

  always @(negedge pps)      if (bench_armed) pps_fall_time = $realtime;

  // in holdover the chip runs on the average increment
  always @(posedge holdover)
    if (bench_armed) begin
      holdover_rise_time = $realtime;
      if (!servo_in_holdover) begin
        model_increment = 40'(longint'(nominal_increment) + servo_average);
        servo_in_holdover = 1'b1;
      end
    end


  always @(posedge irq)      if (bench_armed) irq_rise_time = $realtime;

