// ============================================================================
// bench_scoreboard.svh: expected stream from the specification
// ============================================================================

  // ==========================================================================
  // Port reset windows
  // ==========================================================================

  static function automatic void open_window(input int kind, input real t_from);
    window_t w;
    w.t_from = t_from;
    w.t_to   = 1.0e18;
    w.kind   = kind;
    windows.push_back(w);
  endfunction

  static function automatic void close_window(input real t_to);
    if (windows.size() > 0)
      windows[windows.size() - 1].t_to = t_to;
  endfunction

  static function automatic int window_class(input real t);
    int result;
    result = CLASS_NORMAL;
    foreach (windows[i])
      if (t >= windows[i].t_from && t <= windows[i].t_to) begin
        if (windows[i].kind == CLASS_ABSENT)
          return CLASS_ABSENT;
        result = windows[i].kind;
      end
    return result;
  endfunction

  // ==========================================================================
  // Expected egress stream
  // ==========================================================================

  static function automatic int mandatory_pending();
    int n;
    n = 0;
    foreach (expected_q[i])
      if (!expected_q[i].optional)
        n++;
    return n;
  endfunction

  static function automatic void expect_exact(input message_t m, input int id, input bit optional);
    expected_t e;
    e.beats = m;
    e.time_copy = 1'b0;
    e.residence_added = 1'b0;
    e.optional = optional;
    e.group = 0;
    e.id = id;
    e.rel_arrival = '0;
    e.corrected_origin = 0.0;
    e.payload_tolerance = 0.0;
    e.check_payload = 1'b0;
    expected_q.push_back(e);
  endfunction

  // ==========================================================================
  // Duplicate drop
  // ==========================================================================

  static function automatic int sequence_difference(input logic [10:0] a, input logic [10:0] b);
    int d;
    d = (int'(a) - int'(b) + 4096) % 2048;
    if (d >= 1024)
      d = d - 2048;
    return d;
  endfunction

  static function automatic bit plane_has_seen(input int channel, input int plane, input logic [10:0] s);
    int d;
    if (!window_valid[channel][plane])
      return 1'b0;
    d = sequence_difference(s, window_head[channel][plane]);
    if (d == 0)
      return 1'b1;
    if (d >= -52 && d <= -1)
      return window_seen[channel][plane][-d - 1];
    return 1'b0;
  endfunction

  // returns 1 when the message is forwarded
  static function automatic bit dedup_model(input int channel, input int plane, input logic [10:0] s);
    int other;
    int d_own;
    int d_other;
    bit drop;

    other   = 1 - plane;
    d_own   = window_valid[channel][plane] ? sequence_difference(s, window_head[channel][plane]) : 0;
    d_other = window_valid[channel][other] ? sequence_difference(s, window_head[channel][other]) : 0;
    drop = plane_has_seen(channel, plane, s) || plane_has_seen(channel, other, s) ||
           (window_valid[channel][plane] && d_own < -52);

    if (!window_valid[channel][plane]) begin
      window_valid[channel][plane] = 1'b1;
      window_head[channel][plane]  = s;
      window_seen[channel][plane]  = '0;
    end else if (d_own > 0) begin
      if (d_own > 52)
        window_seen[channel][plane] = '0;
      else
        window_seen[channel][plane] = (window_seen[channel][plane] << d_own) |
                                      (52'd1 << (d_own - 1));
      window_head[channel][plane] = s;
    end else if (d_own >= -52 && d_own <= -1)
      window_seen[channel][plane][-d_own - 1] = 1'b1;

    if (window_valid[channel][other] && d_other > 52)
      window_valid[channel][other] = 1'b0;

    return cfg_drop_enable ? !drop : 1'b1;
  endfunction

  static function automatic void clear_windows();
    for (int c = 0; c < 256; c++)
      for (int p = 0; p < 2; p++) begin
        window_valid[c][p] = 1'b0;
        window_head[c][p]  = '0;
        window_seen[c][p]  = '0;
      end
  endfunction

  // ==========================================================================
  // Link delay model
  // ==========================================================================

  static function automatic void link_sample(input int link, input real sample);
    link_samples[link].push_back(sample);
    if (link_samples[link].size() > 16)
      void'(link_samples[link].pop_front());
  endfunction

  // filtered delay expected from the true round trips, before LINK_ASYMMETRY
  static function automatic real expected_filtered_delay(input int link);
    real sum;
    if (link_samples[link].size() < 16)
      return 0.0;
    sum = 0.0;
    foreach (link_samples[link][i])
      sum = sum + link_samples[link][i];
    return sum / 32.0;
  endfunction

  static function automatic void clear_link_samples();
    for (int l = 0; l < 16; l++)
      link_samples[l].delete();
  endfunction

  // ==========================================================================
  // Commit of a message to the RX FIFO
  // ==========================================================================

  static function automatic void sb_commit(input message_t m, input real t_arrival,
                                    input logic [95:0] rel_arrival, input int id);
    int            kind;
    bit            optional;
    ingress_item_t item;
    commit_t       c;
    expected_t     e;
    int            link;
    logic [63:0]   payload;
    real           rtt;
    bit            found;
    bit            forwarded;

    if (id >= 0)
      beat0_time_of[id] = t_arrival;
    kind = window_class(t_arrival);
    if (trace)
      note($sformatf("commit item %0d class %0d %s", id, kind, message_text(m)));
    if (kind == CLASS_ABSENT)
      return;
    optional = (kind == CLASS_OPTIONAL);
    if (optional)
      model_uncertain++;

    item = '{default: 0};
    item.id = -1;
    if (id >= 0 && sent_items.exists(id)) begin
      item = sent_items[id];
      sent_items.delete(id);
    end

    model_rx_messages++;
    model_dedup_messages++;
    forwarded = dedup_model(message_channel(m), message_plane(m), message_sequence(m));
    if (id >= 0 && hand_verdict.exists(id)) begin
      if (hand_verdict[id] != forwarded)
        error($sformatf("bench: duplicate drop model gives %0d for worked case item %0d", forwarded, id));
      hand_verdict.delete(id);
    end
    if (!forwarded) begin
      model_dropped++;
      return;
    end
    model_accepted++;

    if (cfg_log_enable) begin
      log_previous[model_log_index] = log_beats[model_log_index];
      log_beats[model_log_index] = m;
      log_rel[model_log_index]   = rel_arrival;
      if (id >= 0)
        log_index_of[id] = model_log_index;
      model_log_index = (model_log_index + 1) % 256;
      model_log_count = (model_log_count + 1) % 65536;
    end

    link    = message_link(m);
    payload = message_payload(m);
    c.id = id;
    c.beats = m;
    c.t_arrival = t_arrival;
    c.rel_arrival = rel_arrival;
    c.credit_number = 36 + model_rx_messages + model_rx_discards;

    case (message_type(m))
      TYPE_TIME: begin
        time_commits.push_back(c);
        if (item.expect_stale)
          model_stale++;
        else begin
          group_count++;
          for (int d = 0; d < 16; d++)
            if (cfg_time_dest[d]) begin
              e.beats = m;
              e.beats[1] = {4'(d), m[1][11:0]};
              e.time_copy = 1'b1;
              e.residence_added = 1'b0;
              e.optional = optional;
              e.group = group_count;
              e.id = id;
              e.rel_arrival = rel_arrival;
              e.corrected_origin = real'(payload) + real'(chip_delay[link]);
              // two stamps of 25 ns each, arrival and departure
              e.payload_tolerance = chip_delay_known[link] ? 51.0 : 76.0;
              e.check_payload = !item.skip_payload;
              expected_q.push_back(e);
            end
        end
      end
      TYPE_ANNOUNCE: begin
        announce_commits.push_back(c);
        expect_exact(m, id, optional);
      end
      TYPE_PROBE: begin
        // a PROBE from ingress leaves with its TX FIFO residence added to the payload
        e.beats = m;
        e.time_copy = 1'b0;
        e.residence_added = 1'b1;
        e.optional = optional;
        e.group = 0;
        e.id = id;
        e.rel_arrival = rel_arrival;
        e.corrected_origin = real'(payload);
        e.payload_tolerance = 25.0;
        e.check_payload = 1'b1;
        expected_q.push_back(e);
      end
      TYPE_RESPONSE: begin
        found = 1'b0;
        for (int k = probes_sent.size() - 1; k >= 0 && !found; k--)
          if (probes_sent[k].link == link && probes_sent[k].departure == payload[47:0]) begin
            found = 1'b1;
            rtt = rel_difference_ns(rel_arrival, probes_sent[k].rel_launch) - real'(payload[63:48]);
            link_sample(link, rtt);
          end
        if (!found) begin
          if (item.expect_discard)
            model_sample_discards++;
          else
            error($sformatf("bench: response to an unknown probe on link %0d", link));
        end
      end
      default:
        expect_exact(m, id, optional);
    endcase
  endfunction

  // ==========================================================================
  // Egress matching
  // ==========================================================================

  static function automatic bit copy_matches(input expected_t e, input message_t m);
    if (e.time_copy || e.residence_added)
      return e.beats[0] == m[0] && e.beats[1] == m[1];
    return e.beats == m;
  endfunction

  static function automatic void check_copy_payload(input expected_t e, input message_t m,
                                             input logic [95:0] rel_launch);
    real expected;
    real seen;
    if (e.time_copy)
      last_copy_launch_time = egress_launch_time;
    if (!e.check_payload)
      return;
    seen = real'(message_payload(m));
    if (e.residence_added) begin
      // the residence lies between zero and the whole time from the ingress pins
      expected = rel_difference_ns(rel_launch, e.rel_arrival);
      if (seen - e.corrected_origin < -e.payload_tolerance ||
          seen - e.corrected_origin > expected + e.payload_tolerance)
        error($sformatf("forwarded PROBE (item %0d): payload grew by %0.0f ns, its time in the chip was %0.1f ns",
                        e.id, seen - e.corrected_origin, expected));
      return;
    end
    expected = e.corrected_origin + rel_difference_ns(rel_launch, e.rel_arrival);
    if (stamp_measure)
      note_stamp_error(copy_error_low, copy_error_high, copy_samples, seen - expected);
    if (seen - expected > e.payload_tolerance || expected - seen > e.payload_tolerance)
      error($sformatf("TIME copy to link %0d (item %0d): payload %0.0f ns, grandmaster time at departure %0.1f ns, off by %0.1f ns (tolerance %0.0f)",
                      message_link(m), e.id, seen, expected, seen - expected, e.payload_tolerance));
  endfunction

  // returns 1 when the message was expected
  static function automatic bit sb_match(input message_t m, input logic [95:0] rel_launch);
    int first_mandatory;
    int found;
    int limit;

    first_mandatory = -1;
    foreach (expected_q[i])
      if (!expected_q[i].optional) begin
        first_mandatory = i;
        break;
      end
    limit = (first_mandatory < 0) ? expected_q.size() : first_mandatory;

    found = -1;
    for (int i = 0; i < limit && found < 0; i++)
      if (copy_matches(expected_q[i], m))
        found = i;
    if (found >= 0) begin
      check_copy_payload(expected_q[found], m, rel_launch);
      for (int i = 0; i <= found; i++)
        expected_q.delete(0);
      return 1'b1;
    end
    if (first_mandatory < 0)
      return 1'b0;

    // copies of one TIME message may leave in any order
    for (int i = first_mandatory; i < expected_q.size() && found < 0; i++) begin
      if (i > first_mandatory && (expected_q[first_mandatory].group == 0 ||
                                  expected_q[i].group != expected_q[first_mandatory].group))
        break;
      if (copy_matches(expected_q[i], m))
        found = i;
    end
    if (found >= 0) begin
      check_copy_payload(expected_q[found], m, rel_launch);
      expected_q.delete(found);
      for (int i = 0; i < first_mandatory; i++)
        expected_q.delete(0);
      return 1'b1;
    end

    // a later message: the ones skipped are reported lost, and the check goes on from there
    for (int i = first_mandatory + 1; i < expected_q.size() && found < 0; i++)
      if (copy_matches(expected_q[i], m))
        found = i;
    if (found < 0)
      return 1'b0;
    for (int i = 0; i < found; i++)
      if (!expected_q[i].optional)
        error($sformatf("message lost (item %0d): %s", expected_q[i].id, message_text(expected_q[i].beats)));
    check_copy_payload(expected_q[found], m, rel_launch);
    for (int i = 0; i <= found; i++)
      expected_q.delete(0);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Probes sent by the chip
  // ==========================================================================

  static function automatic int next_enabled_link(input int after);
    for (int k = 1; k <= 16; k++)
      if (cfg_probe_enable[(after + k) % 16])
        return (after + k) % 16;
    return -1;
  endfunction

  static function automatic void probe_seen(input message_t m, input real t_launch,
                                     input logic [95:0] rel_launch);
    int          link;
    real         seen;
    real         expected;
    real         spacing;
    probe_t      p;
    ingress_item_t r;

    link = message_link(m);
    probes_seen[link]++;
    if (message_plane(m) != 1'b0)
      error($sformatf("probe to link %0d on plane 1", link));
    if (!probe_links_allowed[link])
      error($sformatf("probe to link %0d, which was never enabled", link));
    if (last_probe_seq >= 0 && message_sequence(m) != 11'((last_probe_seq + 1) % 2048))
      error($sformatf("probe sequence %0d after %0d", message_sequence(m), last_probe_seq));
    if (probe_order_check && last_probe_link >= 0 && link != next_enabled_link(last_probe_link))
      error($sformatf("probe to link %0d after link %0d, expected link %0d", link, last_probe_link,
                      next_enabled_link(last_probe_link)));
    if (probe_spacing_check && last_probe_link >= 0) begin
      spacing = (t_launch - last_probe_time) / core_period / 128.0;
      if (spacing < real'(cfg_probe_interval) - 0.5 || spacing > real'(cfg_probe_interval) + 0.5)
        error($sformatf("probes %0.2f ticks apart, PROBE_INTERVAL is %0d", spacing, cfg_probe_interval));
    end
    last_probe_seq  = message_sequence(m);
    last_probe_link = link;
    last_probe_time = t_launch;

    if (calibrated) begin
      seen = real'(message_payload(m));
      expected = chip_ns(rel_launch);
      if (seen - expected > probe_launch_error_max)
        probe_launch_error_max = seen - expected;
      if (expected - seen > probe_launch_error_max)
        probe_launch_error_max = expected - seen;
      if (stamp_measure)
        note_stamp_error(departure_error_low, departure_error_high, departure_samples, seen - expected);
      if (seen - expected > 25.0 + calibration_spread || expected - seen > 25.0 + calibration_spread)
        error($sformatf("probe to link %0d: departure %0.0f ns, chip time at the launching edge %0.1f ns (off by %0.1f)",
                        link, seen, expected, seen - expected));
    end

    p.link = link;
    p.departure = message_payload(m)[47:0];
    p.t_launch = t_launch;
    p.rel_launch = rel_launch;
    probes_sent.push_back(p);
    if (probes_sent.size() > 128)
      void'(probes_sent.pop_front());

    if (responder_on[link]) begin
      r = '{default: 0};
      r.beats = make_message(responder_channel, TYPE_RESPONSE, 4'(link), 1'b0, responder_sequence,
                             {16'(responder_turnaround[link]), message_payload(m)[47:0]});
      responder_sequence = responder_sequence + 11'd1;
      r.not_before = t_launch + 2.0 * responder_delay[link] +
                     real'(responder_turnaround[link]) / chip_rate() - rx_period;
      r.id = item_count++;
      response_q.push_back(r);
    end
  endfunction
