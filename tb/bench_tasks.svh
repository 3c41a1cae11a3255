// ============================================================================
// bench_tasks.svh: register access, resets, traffic and common checks
// ============================================================================

  // ==========================================================================
  // Register access
  // ==========================================================================

  // one frame through the SPI master process
  static task automatic spi_frame(input bit write, input logic [6:0] address,
                                  input logic [15:0] data, output logic [15:0] read_data,
                                  input int edges = 32);
    while (spi_request)
      #(spi_period);
    spi_request_write   = write;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_edges   = edges;
    spi_request         = 1'b1;
    wait (!spi_request);
    read_data = spi_result;
  endtask

  static task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b1, address, data, unused);
    case (address)
      REG_STALE_LIMIT:       cfg_stale_limit = data;
      REG_DEDUP_CONTROL: begin
        cfg_drop_enable = data[0];
        cfg_log_enable  = data[1];
      end
      REG_TK_CONTROL:        servo_on = data[0];
      REG_PROBE_ENABLE: begin
        cfg_probe_enable = data;
        probe_links_allowed = probe_links_allowed | data;
        last_probe_link = -1;
      end
      REG_PROBE_INTERVAL:    cfg_probe_interval = data;
      REG_PROBE_CHANNEL:     cfg_probe_channel = data[7:0];
      REG_TIME_DESTINATIONS: cfg_time_dest = data;
      REG_LINK_SELECT:       cfg_link_select = data[3:0];
      REG_LINK_ASYMMETRY: begin
        cfg_asymmetry[cfg_link_select] = int'($signed(data));
        chip_delay_known[cfg_link_select] = 1'b0;
      end
      default: ;
    endcase
  endtask

  static task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b0, address, 16'h0000, data);
  endtask

  static task automatic reg_check(input logic [6:0] address, input logic [15:0] expected,
                           input string what, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, data,
                      expected, mask));
  endtask

  static task automatic reg_read32(input logic [6:0] address, output logic [31:0] data);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(address, low);
    reg_read(address + 7'd1, high);
    data = {high, low};
  endtask

  static task automatic read_link(input int link, output int delay, output int samples);
    logic [31:0] value;
    logic [15:0] count;
    reg_write(REG_LINK_SELECT, 16'(link));
    reg_read32(REG_LINK_DELAY, value);
    reg_read(REG_LINK_SAMPLES, count);
    delay = int'($signed(value));
    samples = int'(count[4:0]);
  endtask

  // ==========================================================================
  // Reset and start-up
  // ==========================================================================

  static task automatic reset_bench_state();
    ingress_credits = 0;
    ingress_credit_limit = 36;
    ingress_credits_returned = 0;
    credit_watch_number = -1;
    credit_watch_time = -1.0;
    egress_given = 0;
    egress_received = 0;
    egress_credit_pending = 0;
    egress_withheld = 0;
    egress_hold = 1'b0;
    egress_silent_check = 1'b0;
    expected_q.delete();
    windows.delete();
    response_q.delete();
    sent_items.delete();
    framing_reset();
    clear_windows();
    for (int i = 0; i < 256; i++) begin
      log_beats[i] = '0;
      log_previous[i] = '0;
    end
    model_rx_messages = 0;
    model_rx_discards = 0;
    model_dedup_messages = 0;
    model_accepted = 0;
    model_dropped = 0;
    model_uncertain = 0;
    model_stale = 0;
    model_sample_discards = 0;
    model_log_index = 0;
    model_log_count = 0;
    log_index_of.delete();
    time_commits.delete();
    announce_commits.delete();
    probes_sent.delete();
    clear_link_samples();
    tx_messages_seen = 0;
    cfg_drop_enable = 1'b1;
    cfg_log_enable = 1'b1;
    cfg_probe_enable = 16'h0000;
    cfg_probe_channel = 8'hFF;
    cfg_probe_interval = 256;
    cfg_time_dest = 16'h0000;
    cfg_link_select = 4'd0;
    cfg_stale_limit = 16'h0400;
    servo_on = 1'b0;
    for (int l = 0; l < 16; l++) begin
      cfg_asymmetry[l] = 0;
      chip_delay[l] = 0;
      chip_delay_known[l] = 1'b1;
      responder_on[l] = 1'b0;
      responder_delay[l] = 0.0;
      responder_turnaround[l] = 0;
      probes_seen[l] = 0;
    end
    probe_links_allowed = 16'h0000;
    for (int k = 0; k < 4; k++)
      keep_announcing[k] = 1'b0;
    announce_keeper_on = 1'b0;
    probe_order_check = 1'b0;
    probe_spacing_check = 1'b0;
    last_probe_link = -1;
    last_probe_seq = -1;
    calibrated = 1'b0;
    calibration_spread = 0.0;
    nominal_increment = NOMINAL_INCREMENT;
    model_increment = NOMINAL_INCREMENT;
    servo_integral = 0;
    servo_correction = 0;
    servo_average = 0;
    servo_in_holdover = 1'b1;
  endtask

  // The first frame goes out in the first spi_sclk cycle after rst_n rises.
  static task automatic chip_reset(input real low_ns = 200.0);
    bench_armed = 1'b0;

    // At power-up rst_n and spi_cs_n hold the resets without an edge, which the simulator does
    // not act on. An empty frame after a short release gives every reset a falling edge.
    if (!rst_n) begin
      rst_n = 1'b1;
      #(25.0);
      spi_cs_n = 1'b0;
      #(25.0);
      spi_cs_n = 1'b1;
    end
    rst_n = 1'b0;
    reset_bench_state();
    #(low_ns + real'(rand32() % 10000) / 1000.0);
    rst_n = 1'b1;
    // the time starts from zero a few cycles after release, through the reset synchronizer
    calibration = '0 - rel_at($realtime);
    calibration_spread = 20.0 * core_period;
    bench_armed = 1'b1;
    ingress_pause = 1'b1;
    fork
      begin
        // the router opens its receive buffer a while after reset, during the memory test
        #(1000.0);
        egress_credit_pending = egress_credit_pending + egress_buffer;
      end
    join_none
    #(5.0);
    reg_check(REG_ID, 16'h4B31, "ID in the first frame after rst_n");
  endtask

  static task automatic wait_ingress_credits(input int count, input real timeout_ns, input string where);
    real t0;
    t0 = $realtime;
    while (ingress_credits != count && $realtime - t0 < timeout_ns)
      #(50.0);
    if (ingress_credits != count)
      error($sformatf("%s: router holds %0d ingress credits, expected %0d", where, ingress_credits, count));
  endtask

  static task automatic wait_mbist_done(input string where, input logic [6:0] expected_fail,
                                 output logic [15:0] cycles);
    logic [15:0] status;
    real         t0;
    t0 = $realtime;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      if (!status[8])
        #(3000.0);
    end while (!status[8] && $realtime - t0 < 200000.0);
    if (!status[8])
      error($sformatf("%s: memory test not done after %0.0f ns", where, $realtime - t0));
    if (status[6:0] != expected_fail)
      error($sformatf("%s: memory test fail bits %07b, expected %07b", where, status[6:0], expected_fail));
    if (status[9])
      error($sformatf("%s: memory test busy and done", where));
    reg_read(REG_MBIST_CYCLES, cycles);
    if (cycles == 16'd0 || cycles > 16'd20000)
      error($sformatf("%s: memory test took %0d cycles, limit 20000", where, cycles));
  endtask

  static task automatic wait_startup(input bit print_figure = 1'b0);
    logic [15:0] status;
    logic [15:0] cycles;
    reg_read(REG_MBIST_STATUS, status);
    if (status[9] && ingress_credits != 0)
      error("ingress credits returned while the memory test runs");
    wait_mbist_done("memory test after rst_n", 7'h00, cycles);
    if (print_figure)
      $display("FIGURE mbist_cycles %0d", cycles);
    wait_ingress_credits(36, 20000.0, "after the memory test");
    ingress_pause = 1'b0;
    reg_read(REG_STATUS, status);
    if (status[3:0] != 4'b1100)
      error($sformatf("STATUS %04h after start-up, expected credits_ready and rx_locked only", status));
    check_time_read("time since rst_n");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  static function automatic ingress_item_t new_item(input message_t m);
    ingress_item_t item;
    item = '{default: 0};
    item.beats = m;
    item.id = item_count++;
    return item;
  endfunction

  static function automatic int push_item(input ingress_item_t item);
    send_q.push_back(item);
    return item.id;
  endfunction

  static function automatic int push_message(input message_t m, input int gap = 0, input int beat_gap = 0);
    ingress_item_t item;
    item = new_item(m);
    item.gap = gap;
    item.beat_gap = beat_gap;
    return push_item(item);
  endfunction

  static function automatic message_t data_message(input logic [7:0] channel, input logic plane,
                                            input logic [10:0] sequence_number);
    return make_message(channel, TYPE_DATA, 4'(rand32()), plane, sequence_number,
                        {rand32(), rand32()});
  endfunction

  static function automatic int push_data(input logic [7:0] channel, input logic plane,
                                   input logic [10:0] sequence_number, input int gap = 0);
    return push_message(data_message(channel, plane, sequence_number), gap);
  endfunction

  static function automatic int push_fresh(input logic [7:0] channel, input int gap = 0);
    int id;
    id = push_data(channel, 1'b0, next_seq[channel], gap);
    next_seq[channel] = next_seq[channel] + 11'd1;
    return id;
  endfunction

  // TIME message whose origin is the chip's estimated time plus an offset
  static function automatic int push_time(input int link, input logic plane, input real offset,
                                   input int gap = 0);
    ingress_item_t item;
    item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'(link), plane, next_seq[CHANNEL_TIME], 64'd0));
    next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
    item.auto_time = 1'b1;
    item.auto_offset = offset;
    item.gap = gap;
    return push_item(item);
  endfunction

  // TIME message from the grandmaster clock of the bench, sent over a link of the given delay
  static function automatic int push_gm_time(input int link, input int link_delay_ns);
    ingress_item_t item;
    item = new_item(make_message(CHANNEL_TIME, TYPE_TIME, 4'(link), 1'b0, next_seq[CHANNEL_TIME], 64'd0));
    next_seq[CHANNEL_TIME] = next_seq[CHANNEL_TIME] + 11'd1;
    item.gm_time = 1'b1;
    item.gm_delay = link_delay_ns;
    return push_item(item);
  endfunction

  static function automatic int push_announce(input int link, input logic [31:0] identity,
                                       input logic [7:0] priority_value, input logic [7:0] class_value,
                                       input logic [7:0] accuracy);
    int id;
    id = push_message(make_message(CHANNEL_ANNOUNCE, TYPE_ANNOUNCE, 4'(link), 1'b0,
                                   next_seq[CHANNEL_ANNOUNCE],
                                   {8'h00, priority_value, class_value, accuracy, identity}));
    next_seq[CHANNEL_ANNOUNCE] = next_seq[CHANNEL_ANNOUNCE] + 11'd1;
    return id;
  endfunction

  static task automatic wait_sender_idle(input real timeout_ns = 200000.0);
    real t0;
    t0 = $realtime;
    while ((send_q.size() > 0 || sender_busy) && $realtime - t0 < timeout_ns)
      #(20.0);
    if (send_q.size() > 0 || sender_busy)
      error($sformatf("ingress sender still holds %0d messages", send_q.size()));
  endtask

  static task automatic wait_queue_below(input int count);
    while (send_q.size() >= count)
      #(50.0);
  endtask

  // Mixed traffic on a group of channels: copies on both planes, lost and late copies, and
  // old sequences near and beyond the window edge.
  static task automatic generate_traffic(input int messages, input logic [7:0] first_channel,
                                  input int channels, input int both_percent, input int gap_max,
                                  input int time_every = 0, input int time_link = 1,
                                  input int announce_every = 0);
    logic [7:0]    channel;
    logic [10:0]   s;
    ingress_item_t item;
    int            pick;
    int            shift;

    for (int n = 0; n < messages; n++) begin
      wait_queue_below(24);
      if (time_every > 0 && n % time_every == time_every / 2) begin
        void'(push_time(time_link, 1'b0, real'(rand_range(-40, 40)), rand_range(0, gap_max)));
        continue;
      end
      if (announce_every > 0 && n % announce_every == 0) begin
        void'(push_announce(1, 32'h0000_1111, 8'd10, 8'd6, 8'd3));
        void'(push_announce(2, 32'h0000_2222, 8'd20, 8'd6, 8'd3));
        continue;
      end
      channel = first_channel + 8'(rand32() % channels);
      pick = rand_range(0, 99);
      if (pick < 4 && next_seq[channel] > 11'd70) begin
        // an old sequence, inside or just beyond the window
        s = next_seq[channel] - 11'(rand_range(1, 60));
        void'(push_data(channel, 1'(rand32()), s, rand_range(0, gap_max)));
        continue;
      end
      s = next_seq[channel];
      next_seq[channel] = next_seq[channel] + 11'd1;
      item = new_item(data_message(channel, 1'b0, s));
      item.gap = rand_range(0, gap_max);
      if (pick < 4 + both_percent) begin
        void'(push_item(item));
        item = new_item(with_payload(item.beats, message_payload(item.beats)));
        item.beats[1][11] = 1'b1;
        item.gap = rand_range(0, gap_max);
        shift = rand_range(0, 3);
        if (shift > 0 && send_q.size() > shift)
          send_q.insert(send_q.size() - shift, item);
        else
          void'(push_item(item));
      end else begin
        if (pick >= 90)
          item.beats[1][11] = 1'b1;
        void'(push_item(item));
      end
    end
  endtask

  // ==========================================================================
  // Drain and credit checks
  // ==========================================================================

  static task automatic wait_drain(input string where, input real timeout_ns = 200000.0);
    real t0;
    int  quiet;
    t0 = $realtime;
    quiet = 0;
    while (quiet < 20) begin
      if (send_q.size() == 0 && response_q.size() == 0 && !sender_busy && mandatory_pending() == 0 &&
          !egress_busy)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 20)
        break;
      if ($realtime - t0 > timeout_ns) begin
        foreach (expected_q[i])
          if (!expected_q[i].optional) begin
            error($sformatf("%s: message (item %0d) not seen on egress: %s; %0d pending, %0d queued",
                            where, expected_q[i].id, message_text(expected_q[i].beats),
                            mandatory_pending(), send_q.size()));
            break;
          end
        if (mandatory_pending() == 0)
          error($sformatf("%s: drain timed out, %0d queued", where, send_q.size()));
        break;
      end
      #(100.0);
    end
    expected_q.delete();
  endtask

  static task automatic check_ingress_full(input string where);
    wait_ingress_credits(36, 10000.0, where);
  endtask

  // The router stops returning egress credits and offers three more messages than it has
  // credits for; the chip must send exactly as many as the router believes it holds.
  static task automatic check_egress_balance(input string where);
    int owed;
    int received_start;
    real t0;

    egress_hold = 1'b1;
    while (egress_credit_pending > 0)
      #(20.0);
    #(100.0);
    owed = egress_given - egress_received;
    if (owed < 0)
      error($sformatf("%s: chip used %0d more egress credits than given", where, -owed));
    received_start = egress_received;
    for (int n = 0; n < owed + 3; n++)
      void'(push_fresh(CHANNEL_BALANCE));
    t0 = $realtime;
    while (egress_received - received_start < owed && $realtime - t0 < 5000.0 + 200.0 * owed)
      #(50.0);
    #(3000.0);
    if (egress_received - received_start != owed)
      error($sformatf("%s: chip sent %0d messages while the router had given it %0d credits",
                      where, egress_received - received_start, owed));
    egress_hold = 1'b0;
    egress_credit_pending = egress_credit_pending + egress_withheld;
    egress_withheld = 0;
    wait_drain({where, ", egress credit balance"});
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  // counters modulo 2^16, with the messages of port reset windows as the uncertainty
  static task automatic check_counters(input string where);
    logic [15:0] data;
    reg_read(REG_ACCEPTED, data);
    if (!in_window16(data, model_accepted, model_uncertain))
      error($sformatf("%s: ACCEPTED %0d, expected %0d (less up to %0d)", where, data,
                      model_accepted % 65536, model_uncertain));
    reg_read(REG_DROPPED, data);
    if (!in_window16(data, model_dropped, model_uncertain))
      error($sformatf("%s: DROPPED %0d, expected %0d (less up to %0d)", where, data,
                      model_dropped % 65536, model_uncertain));
    reg_read(REG_LOG_COUNT, data);
    if (!in_window16(data, model_log_count, model_uncertain))
      error($sformatf("%s: LOG_COUNT %0d, expected %0d", where, data, model_log_count));
    reg_read(REG_LOG_WRITE_INDEX, data);
    if (model_uncertain == 0 && data != 16'(model_log_index))
      error($sformatf("%s: LOG_WRITE_INDEX %0d, expected %0d", where, data, model_log_index));
    reg_read(REG_RX_MESSAGES, data);
    if (!in_window16(data, model_rx_messages, model_uncertain))
      error($sformatf("%s: RX_MESSAGES %0d, expected %0d", where, data, model_rx_messages % 65536));
    reg_read(REG_TX_MESSAGES, data);
    if (data != 16'(tx_messages_seen))
      error($sformatf("%s: TX_MESSAGES %0d, egress carried %0d", where, data, tx_messages_seen % 65536));
  endtask

  static function automatic bit in_window16(input logic [15:0] seen, input int expected, input int below);
    int d;
    d = (expected - int'(seen) + 65536 * 4) % 65536;
    return d <= below;
  endfunction

  // ==========================================================================
  // Log readout
  // ==========================================================================

  static task automatic check_log_entry(input int index, input bit check_time, input string where);
    logic [15:0] words [0:7];
    real         expected;
    real         seen;
    real         difference;

    reg_write(REG_LOG_SELECT, 16'(index));
    for (int k = 0; k < 8; k++)
      reg_read(REG_LOG_DATA0 + 7'(k), words[k]);
    for (int k = 0; k < 6; k++)
      if (words[k] != log_beats[index][k])
        error($sformatf("%s: log entry %0d beat %0d reads %04h, expected %04h", where, index, k,
                        words[k], log_beats[index][k]));
    if (check_time) begin
      expected = chip_ns(log_rel[index]);
      seen = real'({words[7], words[6]});
      difference = seen - (expected - 4294967296.0 * $floor(expected / 4294967296.0));
      if (difference > 2147483648.0)
        difference = difference - 4294967296.0;
      if (difference < -2147483648.0)
        difference = difference + 4294967296.0;
      if (difference > 25.0 + calibration_spread || difference < -25.0 - calibration_spread)
        error($sformatf("%s: log entry %0d arrival %0.0f ns is %0.1f ns from the pin arrival",
                        where, index, seen, difference));
    end
  endtask

  // ==========================================================================
  // Time
  // ==========================================================================

  static task automatic read_time(output real value, output real low, output real high);
    logic [15:0] w [0:3];
    reg_read(REG_TIME0, w[0]);
    low  = chip_ns_at(spi_edge_time[8]);
    high = chip_ns_at(spi_edge_time[16] - 200.0);
    for (int k = 1; k < 4; k++)
      reg_read(REG_TIME0 + 7'(k), w[k]);
    value = real'({w[3], w[2], w[1], w[0]});
  endtask

  // TIME0 is read between the address's last bit and 200 ns before the sixteenth edge
  static task automatic check_time_read(input string where);
    real value;
    real low;
    real high;
    read_time(value, low, high);
    if (value < low - calibration_spread - 2.0 || value > high + calibration_spread + 2.0)
      error($sformatf("%s: TIME reads %0.0f ns, expected %0.0f to %0.0f", where, value,
                      low - calibration_spread, high + calibration_spread));
  endtask

  // The time base is set to the clk_core period of the run, so that the 10 ns taken per
  // rx_clk cycle in the arrival time holds over long residences.
  static task automatic match_increment_to_clock();
    logic [39:0] value;
    value = 40'(longint'(core_period * 4294967296.0 + 0.5));
    reg_write(REG_NOMINAL_INC0, value[15:0]);
    reg_write(REG_NOMINAL_INC0 + 7'd1, value[31:16]);
    reg_write(REG_NOMINAL_INC0 + 7'd2, {8'd0, value[39:32]});
    nominal_increment = value;
    model_increment = value;
  endtask

  static task automatic time_load(input longint value);
    reg_write(REG_TIME_SET0, value[15:0]);
    reg_write(REG_TIME_SET0 + 7'd1, value[31:16]);
    reg_write(REG_TIME_SET0 + 7'd2, value[47:32]);
    reg_write(REG_TIME_SET0 + 7'd3, value[63:48]);
    reg_write(REG_TK_CONTROL, {14'd0, 1'b1, servo_on});
  endtask

  // The chip reaches the second at some edge k and raises pps within two cycles, so the time
  // at any later edge c lies within three increments above second + model(c) - model(pps).
  static task automatic pps_calibrate(input real second_ns, input real timeout_ns, input int width_units);
    int  rises;
    real t0;
    real width;
    rises = pps_rises;
    t0 = $realtime;
    while (pps_rises == rises && $realtime - t0 < timeout_ns)
      #(10.0);
    if (pps_rises == rises) begin
      error($sformatf("no pps within %0.0f ns", timeout_ns));
      return;
    end
    #(1.0);
    calibration = ns_to_units(second_ns + 1.5 * increment_ns()) - rel_at(pps_rise_time);
    calibrated = 1'b1;
    calibration_spread = 1.5 * increment_ns() + 0.5;
    if (width_units >= 4)
      reg_check(REG_TK_STATUS, 16'h0004, "TK_STATUS.pps during the pulse", 16'h0004);
    if (width_units > 0) begin
      while (pps && $realtime - pps_rise_time < 1024.0 * width_units + 1000.0)
        #(5.0);
      width = (pps_fall_time - pps_rise_time) * chip_rate();
      if (pps || width < 1024.0 * width_units - 2.0 * increment_ns() - 1.0 ||
          width > 1024.0 * width_units + 2.0 * increment_ns() + 1.0)
        error($sformatf("pps high for %0.1f ns, PPS_WIDTH gives %0d ns", width, 1024 * width_units));
    end
  endtask

  // A load leaves a fraction of zero and the count then rises by whole increments, so the edge
  // of pps, one cycle after the count reaches the second, gives the chip's time at every edge.
  // The servo must be off and the increment the model's since the load.
  static function automatic void calibrate_from_load(input longint loaded_ns, input longint second_ns);
    longint unsigned distance;
    longint unsigned steps;
    logic [95:0]     at_pps;

    distance = longint'(second_ns - loaded_ns) << 32;
    steps = (distance + longint'(nominal_increment) - 1) / longint'(nominal_increment);
    at_pps = {loaded_ns, 32'd0} + 96'((steps + 1) * longint'(nominal_increment));
    calibration = at_pps - rel_at(pps_rise_time);
    calibration_spread = 0.0;
  endfunction

  static function automatic void note_stamp_error(inout real low, inout real high, inout int samples,
                                                  input real value);
    if (samples == 0 || value < low)
      low = value;
    if (samples == 0 || value > high)
      high = value;
    samples++;
  endfunction

  // time of the count-th clk_core edge after t, from the edges the model has kept; -1 when an
  // edge falls within a picosecond of t, where the order of the two is the simulator's choice
  static function automatic real core_edge_after(input real t, input int count);
    int index;
    int first;
    first = -1;
    for (int k = 0; k < 2047; k++) begin
      index = (ring_head - k + 2048) % 2048;
      if (ring_time[index] < 0.0)
        break;
      if (ring_time[index] > t - 0.001 && ring_time[index] < t + 0.001)
        return -1.0;
      if (ring_time[index] < t)
        break;
      first = index;
    end
    if (first < 0 || (ring_head - first + 2048) % 2048 < count - 1)
      return -1.0;
    return ring_time[(first + count - 1) % 2048];
  endfunction

  // offset sample as the chip reports it
  static task automatic read_offset(output int value);
    logic [31:0] data;
    reg_read32(REG_OFFSET, data);
    value = int'($signed(data));
  endtask
