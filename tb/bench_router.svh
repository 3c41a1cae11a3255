// ============================================================================
// bench_router.svh: framing model and egress checks
// ============================================================================

  // ==========================================================================
  // Framing model
  // ==========================================================================

  static function automatic void framing_reset();
    frame_fill    = 0;
    frame_count   = 0;
    frame_locked  = 1'b1;
    frame_bad_run = 0;
    frame_index   = 0;
    hunt_beats    = 0;
    frame_good.delete();
  endfunction

  static function automatic void framing_beat(input logic [15:0] data, input real t, input logic [95:0] rel,
                                       input int id, input int beat);
    message_t window;
    bit       good;
    bit       lock;
    int       commit_id;

    for (int k = 0; k < 6; k++) begin
      frame_data[k] = frame_data[k + 1];
      frame_time[k] = frame_time[k + 1];
      frame_rel[k]  = frame_rel[k + 1];
      frame_id[k]   = frame_id[k + 1];
      frame_beat[k] = frame_beat[k + 1];
    end
    frame_data[6] = data;
    frame_time[6] = t;
    frame_rel[6]  = rel;
    frame_id[6]   = id;
    frame_beat[6] = beat;
    if (frame_fill < 7)
      frame_fill++;
    frame_index++;
    for (int k = 0; k < 6; k++)
      window[k] = frame_data[k];
    good = (frame_fill == 7) && (crc16(window) == frame_data[6]);

    if (frame_locked) begin
      frame_count++;
      if (frame_count == 7) begin
        frame_count = 0;
        if (good) begin
          frame_bad_run = 0;
          commit_id = frame_id[0];
          for (int k = 0; k < 7; k++)
            if (frame_id[k] != frame_id[0] || frame_beat[k] != k)
              commit_id = -1;
          sb_commit(window, frame_time[0], frame_rel[0], commit_id);
        end else begin
          model_rx_discards++;
          frame_bad_run++;
          if (frame_bad_run >= 2) begin
            frame_locked = 1'b0;
            frame_good.delete();
            hunt_beats = 0;
          end
        end
      end
    end else begin
      hunt_beats++;
      if (hunt_beats % 7 == 0)
        model_rx_discards++;
      if (good) begin
        lock = 1'b0;
        foreach (frame_good[i])
          if (frame_good[i] == frame_index - 7)
            lock = 1'b1;
        if (lock) begin
          frame_locked  = 1'b1;
          frame_count   = 0;
          frame_bad_run = 0;
          frame_good.delete();
        end else
          frame_good.push_back(frame_index);
      end
      while (frame_good.size() > 0 && frame_good[0] < frame_index - 7)
        void'(frame_good.pop_front());
    end
  endfunction

  // ==========================================================================
  // Ingress sender
  // ==========================================================================

  static function automatic bit pick_item(output ingress_item_t item);
    item = '{default: 0};
    if (response_q.size() > 0 && response_q[0].not_before <= $realtime &&
        ingress_credits > 0) begin
      item = response_q.pop_front();
      ingress_credits--;
      return 1'b1;
    end
    if (!ingress_pause && send_q.size() > 0 && send_q[0].not_before <= $realtime) begin
      if (send_q[0].raw) begin
        item = send_q.pop_front();
        return 1'b1;
      end
      if (ingress_credits > 0) begin
        item = send_q.pop_front();
        ingress_credits--;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Egress receiver
  // ==========================================================================

  static function automatic void egress_message(input message_t m, input logic [15:0] crc_beat,
                                         input real t_launch, input logic [95:0] rel_launch);
    tx_messages_seen++;
    if (trace)
      note($sformatf("egress %s", message_text(m)));
    if (crc16(m) != crc_beat)
      error($sformatf("egress CRC %04h, expected %04h, message %s", crc_beat, crc16(m), message_text(m)));
    if (egress_hold)
      egress_withheld++;
    else
      egress_credit_pending++;
    egress_launch_time = t_launch;
    if (sb_match(m, rel_launch))
      return;
    if (message_type(m) == TYPE_PROBE && message_channel(m) == cfg_probe_channel) begin
      probe_seen(m, t_launch, rel_launch);
      return;
    end
    error($sformatf("unexpected egress message %s, next expected %s", message_text(m),
                    (expected_q.size() > 0) ? message_text(expected_q[0].beats) : "none"));
  endfunction
