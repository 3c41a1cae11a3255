// ============================================================================
// link_rx.sv: ingress capture, CRC framing and RX FIFO write side
// ============================================================================

module link_rx (
  input  logic        rx_clock,
  input  logic        memory_clock,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        scan_en,

  // ingress pins
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_credit,

  // port reset handshake
  input  logic        hold,
  input  logic        link_selected,
  output logic        port_in_reset,
  output logic        locked,

  // RX FIFO port A
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data,
  output logic [31:0] ram_read_data_q,

  // counts crossing to clk_core and tx_clk
  input  logic [7:0]  read_pointer_gray,
  output logic [7:0]  write_pointer_gray,
  output logic [2:0]  commit_count_gray,
  output logic [2:0]  discard_count_gray,
  output logic [2:0]  overrun_count_gray,
  output logic [31:0] cycle_count_gray,
  output logic [15:0] egress_credit_gray
);

  // A message may start only while 7 words fit beside the unread ones in 256.
  localparam logic [7:0] START_LIMIT = 8'd249;

  // ==========================================================================
  // Pin capture
  // ==========================================================================
  logic [15:0] beat;
  logic        beat_valid;
  logic        credit_in;

  always_ff @(posedge rx_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat       <= '0;
      beat_valid <= 1'b0;
      credit_in  <= 1'b0;
    end else begin
      beat       <= rx_data;
      beat_valid <= rx_valid;
      credit_in  <= rx_credit;
    end
  end

  // ==========================================================================
  // Cycle count and egress credit count
  // ==========================================================================
  logic [31:0] cycle_count;
  logic [31:0] cycle_count_next;
  logic [15:0] credit_count;
  logic [15:0] credit_count_next;

  assign cycle_count_next  = cycle_count + 32'd1;
  assign credit_count_next = credit_count + {15'd0, credit_in};

  always_ff @(posedge rx_clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count        <= '0;
      cycle_count_gray   <= '0;
      credit_count       <= '0;
      egress_credit_gray <= '0;
    end else begin
      cycle_count        <= cycle_count_next;
      cycle_count_gray   <= cycle_count_next ^ (cycle_count_next >> 1);
      credit_count       <= credit_count_next;
      egress_credit_gray <= credit_count_next ^ (credit_count_next >> 1);
    end
  end

  // ==========================================================================
  // Beat history and window CRC
  // ==========================================================================
  // window_crc holds the CRC over the six beats before the current one, so every beat can be
  // checked as the CRC of a seven-beat window.
  //
  // The CRC is linear, so the window's CRC is the initial value's term plus one term for each
  // beat, each a shallow XOR tree. A chain of six beat updates was the deepest path of rx_clk.
  // The terms are written as functions, so that synthesis sees one network and not a chain of
  // kept modules.
  logic        history_clock;
  logic [15:0] history [6];
  logic [15:0] window_crc;
  logic [15:0] window_crc_next;

  function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [15:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  always_comb begin
    logic [15:0] term;
    logic [15:0] window_beat;

    term = 16'hFFFF;
    for (int k = 0; k < 6; k++) begin
      term = crc_step(term, 16'h0000);
    end
    window_crc_next = term;

    for (int k = 0; k < 6; k++) begin
      window_beat = (k == 5) ? beat : history[4 - k];
      term = crc_step(16'h0000, window_beat);
      for (int later = 0; later < 5 - k; later++) begin
        term = crc_step(term, 16'h0000);
      end
      window_crc_next ^= term;
    end
  end

  clock_gate u_history_gate (
    .clock       (rx_clock),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 6; k++) begin
        history[k] <= '0;
      end
      window_crc <= '0;
    end else begin
      history[0] <= beat;
      for (int k = 1; k < 6; k++) begin
        history[k] <= history[k - 1];
      end
      window_crc <= window_crc_next;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic       hunting;
  logic [2:0] beat_index;
  logic       bad_before;
  logic [6:0] good_history;
  logic [2:0] hunt_beats;
  logic       window_good;
  logic       group_end;
  logic       commit;
  logic       discard;
  logic       overrun;
  logic       refused;
  logic       lock;
  logic       writing;

  assign window_good = (beat == window_crc);
  assign group_end   = beat_valid && !hunting && (beat_index == 3'd6);
  assign commit      = group_end && writing && window_good;
  assign lock        = beat_valid && hunting && window_good && good_history[6];
  assign overrun     = group_end && refused;
  assign discard     = (group_end && !commit && !refused)
                    || (beat_valid && hunting && (hunt_beats == 3'd6));

  always_ff @(posedge rx_clock or negedge reset_n) begin
    if (!reset_n) begin
      hunting      <= 1'b0;
      beat_index   <= 3'd0;
      bad_before   <= 1'b0;
      good_history <= '0;
      hunt_beats   <= 3'd0;
    end else if (beat_valid) begin
      if (hunting) begin
        good_history <= {good_history[5:0], window_good};
        hunt_beats   <= (hunt_beats == 3'd6) ? 3'd0 : hunt_beats + 3'd1;
        if (lock) begin
          hunting    <= 1'b0;
          beat_index <= 3'd0;
        end
      end else begin
        beat_index <= (beat_index == 3'd6) ? 3'd0 : beat_index + 3'd1;
        if (group_end) begin
          if (window_good) begin
            bad_before <= 1'b0;
          end else if (bad_before) begin
            bad_before   <= 1'b0;
            hunting      <= 1'b1;
            good_history <= '0;
            hunt_beats   <= 3'd0;
          end else begin
            bad_before <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Commit, discard and overrun counts
  // ==========================================================================
  logic [2:0] commit_count;
  logic [2:0] commit_count_next;
  logic [2:0] discard_count;
  logic [2:0] discard_count_next;
  logic [2:0] overrun_count;
  logic [2:0] overrun_count_next;

  assign commit_count_next  = commit_count + {2'd0, commit};
  assign discard_count_next = discard_count + {2'd0, discard};
  assign overrun_count_next = overrun_count + {2'd0, overrun};

  always_ff @(posedge rx_clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_count       <= '0;
      commit_count_gray  <= '0;
      discard_count      <= '0;
      discard_count_gray <= '0;
      overrun_count      <= '0;
      overrun_count_gray <= '0;
      locked             <= 1'b1;
    end else begin
      commit_count       <= commit_count_next;
      commit_count_gray  <= commit_count_next ^ (commit_count_next >> 1);
      discard_count      <= discard_count_next;
      discard_count_gray <= discard_count_next ^ (discard_count_next >> 1);
      overrun_count      <= overrun_count_next;
      overrun_count_gray <= overrun_count_next ^ (overrun_count_next >> 1);
      locked             <= !hunting;
    end
  end

  // ==========================================================================
  // Port state
  // ==========================================================================
  logic hold_seen;
  logic running;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clock    (rx_clock),
    .reset_n  (port_reset_n),
    .data_in  (hold),
    .data_out (hold_seen)
  );

  // the memory clock must be back before anything is written
  always_ff @(posedge rx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      running <= 1'b0;
    end else begin
      running <= !hold_seen && link_selected;
    end
  end

  assign port_in_reset = !running;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [7:0] read_gray_seen;
  logic [7:0] read_pointer_seen;
  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] visible_pointer;
  logic [7:0] visible_pointer_next;
  logic [7:0] used_words;
  logic       group_start;
  logic       start_message;
  logic       write_beat;

  synchronizer #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clock    (rx_clock),
    .reset_n  (port_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_read_pointer_binary (
    .gray   (read_gray_seen),
    .binary (read_pointer_seen)
  );

  assign used_words           = write_pointer - read_pointer_seen;
  assign group_start          = beat_valid && !hunting && (beat_index == 3'd0);
  assign start_message        = group_start && running && (used_words <= START_LIMIT);
  assign write_beat           = start_message
                             || (beat_valid && running && writing && (beat_index != 3'd0));
  assign visible_pointer_next = visible_pointer + 8'd1;

  always_ff @(posedge rx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      writing            <= 1'b0;
      write_pointer      <= '0;
      commit_pointer     <= '0;
      visible_pointer    <= '0;
      write_pointer_gray <= '0;
    end else if (!running) begin
      writing            <= 1'b0;
      write_pointer      <= '0;
      commit_pointer     <= '0;
      visible_pointer    <= '0;
      write_pointer_gray <= '0;
    end else begin
      if (start_message) begin
        writing <= 1'b1;
      end else if (group_end) begin
        writing <= 1'b0;
      end

      // a bad message is dropped by rewinding to the last commit
      if (group_end && writing && !window_good) begin
        write_pointer <= commit_pointer;
      end else if (write_beat) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (commit) begin
        commit_pointer <= write_pointer + 8'd1;
      end

      // one Gray step per cycle towards the commit
      if (visible_pointer != commit_pointer) begin
        visible_pointer    <= visible_pointer_next;
        write_pointer_gray <= visible_pointer_next ^ (visible_pointer_next >> 1);
      end
    end
  end

  // A group whose beat 0 finds no room is an overrun and returns no credit. The router sends
  // one only on a credit that the link added, so the overrun takes that credit back.
  always_ff @(posedge rx_clock or negedge reset_n) begin
    if (!reset_n) begin
      refused <= 1'b0;
    end else if (group_start) begin
      refused <= running && (used_words > START_LIMIT);
    end
  end

  // arrival count in the tags of beats 0 and 1
  logic        arrival_clock;
  logic [15:0] arrival_high;
  logic [15:0] tag;

  clock_gate u_arrival_gate (
    .clock       (rx_clock),
    .enable      (start_message),
    .test_enable (scan_en),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      arrival_high <= '0;
    end else begin
      arrival_high <= cycle_count[31:16];
    end
  end

  always_comb begin
    case (beat_index)
      3'd0:    tag = cycle_count[15:0];
      3'd1:    tag = arrival_high;
      default: tag = '0;
    endcase
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  always_ff @(posedge memory_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      ram_write_enable <= 1'b0;
      ram_address      <= '0;
      ram_write_data   <= '0;
    end else begin
      ram_write_enable <= write_beat;
      ram_address      <= write_pointer;
      ram_write_data   <= {tag, beat};
    end
  end

  always_ff @(posedge memory_clock) begin
    ram_read_data_q <= ram_read_data;
  end

endmodule
