// ============================================================================
// rx_fifo_control.sv: RX FIFO reader, arrival time and ingress credits
// ============================================================================

module rx_fifo_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // port control
  input  logic        hold_request,
  output logic        hold,
  output logic        force_reset,
  output logic        in_reset,
  output logic        credits_ready,
  output logic        locked,

  // link side, asynchronous
  input  logic        link_in_reset,
  input  logic        link_locked,
  input  logic [7:0]  write_pointer_gray,
  input  logic [2:0]  commit_count_gray,
  input  logic [2:0]  discard_count_gray,
  input  logic [2:0]  overrun_count_gray,
  input  logic [31:0] cycle_count_gray,
  output logic [7:0]  read_pointer_gray,
  output logic [7:0]  credit_count_gray,

  // RX FIFO port B
  output logic        ram_read_enable,
  output logic [7:0]  ram_address,
  input  logic [31:0] ram_read_data,
  output logic [31:0] ram_read_data_q,

  // message stream to forwarding
  output logic        stream_valid,
  output logic        stream_first,
  output logic [15:0] stream_beat,
  output logic [63:0] stream_arrival,
  output logic        stream_stale,
  input  logic        stream_ready,

  input  logic [63:0] time_now,
  input  logic [15:0] stale_limit,

  // counter events
  output logic [2:0]  commit_delta,
  output logic [2:0]  discard_delta
);

  localparam logic [7:0] INITIAL_CREDITS = 8'd36;

  // ==========================================================================
  // Arrival offset
  // ==========================================================================
  // The residence is taken with the rx_clk count seen two core cycles ago, which trails the last
  // counted edge by half an rx_clk cycle on average, against time_now of the same cycle, which
  // trails the time by TIME_NOW_LATENCY.
  localparam int CORE_PERIOD_PS      = 7519;
  localparam int COUNT_LAG_CYCLES    = 2;
  localparam int TIME_NOW_LATENCY    = 1;
  localparam int LINK_HALF_PERIOD_PS = 5000;
  localparam int ARRIVAL_OFFSET_NS   = (LINK_HALF_PERIOD_PS
                                       + (COUNT_LAG_CYCLES - TIME_NOW_LATENCY) * CORE_PERIOD_PS
                                       + 500) / 1000;

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic        link_in_reset_seen;
  logic [7:0]  write_gray_seen;
  logic [7:0]  write_pointer_seen;
  logic [2:0]  commit_gray_seen;
  logic [2:0]  commit_seen;
  logic [2:0]  discard_gray_seen;
  logic [2:0]  discard_seen;
  logic [2:0]  overrun_gray_seen;
  logic [2:0]  overrun_seen;
  logic [31:0] cycle_gray_seen;
  logic [31:0] cycle_seen;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_in_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (link_in_reset),
    .data_out (link_in_reset_seen)
  );

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_locked_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (link_locked),
    .data_out (locked)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_write_pointer_binary (
    .gray   (write_gray_seen),
    .binary (write_pointer_seen)
  );

  synchronizer #(
    .WIDTH (9)
  ) u_event_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  ({commit_count_gray, discard_count_gray, overrun_count_gray}),
    .data_out ({commit_gray_seen, discard_gray_seen, overrun_gray_seen})
  );

  gray_to_binary #(
    .WIDTH (3)
  ) u_commit_binary (
    .gray   (commit_gray_seen),
    .binary (commit_seen)
  );

  gray_to_binary #(
    .WIDTH (3)
  ) u_discard_binary (
    .gray   (discard_gray_seen),
    .binary (discard_seen)
  );

  gray_to_binary #(
    .WIDTH (3)
  ) u_overrun_binary (
    .gray   (overrun_gray_seen),
    .binary (overrun_seen)
  );

  synchronizer #(
    .WIDTH (32)
  ) u_cycle_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (cycle_count_gray),
    .data_out (cycle_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (32)
  ) u_cycle_binary (
    .gray   (cycle_gray_seen),
    .binary (cycle_seen)
  );

  // ==========================================================================
  // Event deltas and rx_clk activity
  // ==========================================================================
  logic [2:0]  commit_previous;
  logic [2:0]  discard_previous;
  logic [2:0]  overrun_previous;
  logic [2:0]  credited_discards;
  logic [31:0] cycle_count;
  logic [31:0] cycle_previous;
  logic [3:0]  stall_count;
  logic        link_stopped;

  // discards for RX_DISCARDS, overruns included
  assign commit_delta      = commit_seen - commit_previous;
  assign credited_discards = discard_seen - discard_previous;
  assign discard_delta     = credited_discards + (overrun_seen - overrun_previous);
  assign link_stopped      = (stall_count == 4'hF);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_previous  <= '0;
      discard_previous <= '0;
      overrun_previous <= '0;
      cycle_count      <= '0;
      cycle_previous   <= '0;
      stall_count      <= '0;
    end else begin
      commit_previous  <= commit_seen;
      discard_previous <= discard_seen;
      overrun_previous <= overrun_seen;
      cycle_count      <= cycle_seen;
      cycle_previous   <= cycle_count;
      if (cycle_count != cycle_previous) begin
        stall_count <= '0;
      end else if (!link_stopped) begin
        stall_count <= stall_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Port reset handshake
  // ==========================================================================
  // The reader stops at once and the link side is held. The FIFO is flushed and credited once
  // the link side is seen in reset and its last commit has crossed, so both sides restart
  // together.
  localparam logic [2:0] PORT_RUN    = 3'd0;
  localparam logic [2:0] PORT_ENTER  = 3'd1;
  localparam logic [2:0] PORT_SETTLE = 3'd2;
  localparam logic [2:0] PORT_RESET  = 3'd3;
  localparam logic [2:0] PORT_LEAVE  = 3'd4;

  logic [2:0] port_state;
  logic [1:0] settle_count;
  logic       flush;

  assign flush = (port_state == PORT_SETTLE) && (settle_count == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_state   <= PORT_RESET;
      settle_count <= 2'd0;
      hold         <= 1'b1;
      force_reset  <= 1'b0;
    end else begin
      case (port_state)
        PORT_RUN: begin
          if (hold_request) begin
            port_state <= PORT_ENTER;
            hold       <= 1'b1;
          end
        end
        PORT_ENTER: begin
          settle_count <= 2'd0;
          if (link_in_reset_seen) begin
            port_state <= PORT_SETTLE;
          end
        end
        PORT_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (flush) begin
            port_state <= PORT_RESET;
          end
        end
        PORT_RESET: begin
          if (!hold_request) begin
            port_state <= PORT_LEAVE;
            hold       <= 1'b0;
          end
        end
        PORT_LEAVE: begin
          if (hold_request) begin
            port_state <= PORT_ENTER;
            hold       <= 1'b1;
          end else if (!link_in_reset_seen) begin
            port_state <= PORT_RUN;
          end
        end
        default: begin
          port_state <= PORT_RESET;
          hold       <= 1'b1;
        end
      endcase

      // A held port whose rx_clk has stopped is reset from here, so the handshake and the
      // memory test clock switch complete without that clock. The force lasts until the hold ends.
      force_reset <= hold && hold_request && (force_reset || link_stopped);
    end
  end

  assign in_reset = (port_state == PORT_RESET) || (port_state == PORT_LEAVE);

  // ==========================================================================
  // Reader
  // ==========================================================================
  // The header word is read again every cycle while forwarding is not ready. in_ready is
  // registered once and a start reads the header on the next edge, so the header enters
  // forwarding's input register four edges after in_ready rises, the distance its pacing
  // of eight cycles per header assumes.
  logic       ready_seen;
  logic       running;
  logic       reading;
  logic [2:0] read_index;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [7:0] words_ready;
  logic [7:0] words_after;
  logic       start;
  logic       read_now;
  logic       message_read;

  assign running           = (port_state == PORT_RUN) && !hold_request;
  assign words_ready       = write_pointer_seen - read_pointer;
  assign words_after       = write_pointer_seen - read_pointer_next;
  assign start             = running && !reading && ram_read_enable && ready_seen;
  assign read_now          = start || (running && reading);
  assign message_read      = running && reading && (read_index == 3'd6);
  assign read_pointer_next = read_pointer + 8'd1;
  assign ram_address       = read_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= stream_ready;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading           <= 1'b0;
      read_index        <= 3'd0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      ram_read_enable   <= 1'b0;
    end else if (!running) begin
      reading         <= 1'b0;
      read_index      <= 3'd0;
      ram_read_enable <= 1'b0;
      if (flush) begin
        read_pointer      <= '0;
        read_pointer_gray <= '0;
      end
    end else begin
      if (read_now) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end

      if (start) begin
        reading    <= 1'b1;
        read_index <= 3'd1;
      end else if (message_read) begin
        reading    <= 1'b0;
        read_index <= 3'd0;
      end else if (reading) begin
        read_index <= read_index + 3'd1;
      end

      if (start || (reading && !message_read)) begin
        ram_read_enable <= 1'b1;
      end else if (message_read) begin
        ram_read_enable <= (words_after >= 8'd7);
      end else begin
        ram_read_enable <= (words_ready >= 8'd7);
      end
    end
  end

  always_ff @(posedge clock) begin
    ram_read_data_q <= ram_read_data;
  end

  // ==========================================================================
  // Stream to forwarding
  // ==========================================================================
  logic       macro_valid;
  logic [2:0] macro_index;
  logic [2:0] word_index;
  logic       word_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_valid  <= 1'b0;
      macro_index  <= 3'd0;
      word_valid   <= 1'b0;
      word_index   <= 3'd0;
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      macro_valid  <= read_now;
      macro_index  <= start ? 3'd0 : read_index;
      word_valid   <= macro_valid;
      word_index   <= macro_index;
      stream_valid <= macro_valid && (macro_index != 3'd6);
      stream_first <= macro_valid && (macro_index == 3'd0);
    end
  end

  assign stream_beat = ram_read_data_q[15:0];

  // ==========================================================================
  // Arrival time
  // ==========================================================================
  logic        tag_clock;
  logic [15:0] tag_low;
  logic        sample_load;
  logic [31:0] residence;
  logic [63:0] time_sample;
  logic [1:0]  arrival_step;
  logic        scale_clock;
  logic [36:0] residence_ns;
  logic        stale;
  logic        arrival_clock;

  clock_gate u_tag_gate (
    .clock       (clock),
    .enable      (word_valid && (word_index == 3'd0)),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_low <= '0;
    end else begin
      tag_low <= ram_read_data_q[31:16];
    end
  end

  assign sample_load = word_valid && (word_index == 3'd1);

  // The sample registers take an enable on the free clock. Behind a clock gate they were
  // clocked 0.8 ns after cycle_count, and the hold repair of the subtraction's low bits then
  // delayed its whole carry chain.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residence   <= '0;
      time_sample <= '0;
    end else if (sample_load) begin
      residence   <= cycle_count - {ram_read_data_q[31:16], tag_low};
      time_sample <= time_now;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_step <= '0;
    end else begin
      arrival_step <= {arrival_step[0], sample_load};
    end
  end

  clock_gate u_scale_gate (
    .clock       (clock),
    .enable      (arrival_step[0]),
    .test_enable (scan_en),
    .gated_clock (scale_clock)
  );

  // ten nanoseconds a cycle, plus the lag
  always_ff @(posedge scale_clock or negedge reset_n) begin
    if (!reset_n) begin
      residence_ns <= '0;
      stale        <= 1'b0;
    end else begin
      residence_ns <= {2'd0, residence, 3'd0} + {4'd0, residence, 1'b0} + 37'(ARRIVAL_OFFSET_NS);
      stale        <= (residence > {6'd0, stale_limit, 10'd0});
    end
  end

  clock_gate u_arrival_gate (
    .clock       (clock),
    .enable      (arrival_step[1]),
    .test_enable (scan_en),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_arrival <= '0;
      stream_stale   <= 1'b0;
    end else begin
      stream_arrival <= time_sample - {27'd0, residence_ns};
      stream_stale   <= stale;
    end
  end

  // ==========================================================================
  // Ingress credits
  // ==========================================================================
  // Committed messages are credited once, when read or when flushed. Credits owed wait while the
  // port is held, which covers the memory test. Overruns are not credited.
  logic [7:0] owed;
  logic [7:0] owed_next;
  logic [7:0] unretired;
  logic [7:0] unretired_next;
  logic [7:0] credit_count;
  logic [7:0] credit_count_next;
  logic       issue;
  logic       initial_credits;

  assign issue             = running && (owed != 8'd0);
  assign initial_credits   = running && !credits_ready;
  assign unretired_next    = unretired + {5'd0, commit_delta} - {7'd0, message_read};
  assign credit_count_next = credit_count + 8'd1;

  always_comb begin
    owed_next = owed + {5'd0, credited_discards} + {7'd0, message_read} - {7'd0, issue};
    if (flush) begin
      owed_next = owed_next + unretired_next;
    end
    if (initial_credits) begin
      owed_next = owed_next + INITIAL_CREDITS;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      owed              <= '0;
      unretired         <= '0;
      credit_count      <= '0;
      credit_count_gray <= '0;
      credits_ready     <= 1'b0;
    end else begin
      owed      <= owed_next;
      unretired <= flush ? 8'd0 : unretired_next;
      if (issue) begin
        credit_count      <= credit_count_next;
        credit_count_gray <= credit_count_next ^ (credit_count_next >> 1);
      end
      if (initial_credits) begin
        credits_ready <= 1'b1;
      end
    end
  end

endmodule
