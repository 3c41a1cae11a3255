// ============================================================================
// tx_fifo_control.sv: TX FIFO write side and egress port handshake
// ============================================================================

module tx_fifo_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // port control
  input  logic        hold_request,
  output logic        hold,
  output logic        force_reset,
  output logic        in_reset,

  // link side, asynchronous
  input  logic        link_in_reset,
  input  logic [7:0]  read_pointer_gray,
  input  logic [31:0] cycle_count_gray,
  input  logic [2:0]  sent_count_gray,
  output logic [7:0]  write_pointer_gray,

  // TX FIFO port A
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data,
  output logic [31:0] ram_read_data_q,

  // message stream from timekeeping
  input  logic        stream_valid,
  input  logic        stream_first,
  input  logic [15:0] stream_beat,
  output logic        stream_ready,

  // counter event
  output logic [2:0]  sent_delta
);

  // Beat 0 at timekeeping's output in cycle c is written by the macro on the edge that ends
  // cycle c+1, the two cycles that timekeeping adds to its stamps.
  localparam logic [7:0] MESSAGE_WORDS         = 8'd6;
  localparam logic [7:0] START_LIMIT           = 8'd249;
  localparam logic [7:0] READY_LIMIT           = 8'd243;

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic        link_in_reset_seen;
  logic [7:0]  read_gray_seen;
  logic [7:0]  read_pointer_seen;
  logic [2:0]  sent_gray_seen;
  logic [2:0]  sent_seen;
  logic [2:0]  sent_previous;
  logic [31:0] cycle_gray_seen;
  logic [31:0] cycle_seen;
  logic [31:0] cycle_count;
  logic [31:0] cycle_previous;
  logic [3:0]  stall_count;
  logic        link_stopped;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_in_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (link_in_reset),
    .data_out (link_in_reset_seen)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_read_pointer_binary (
    .gray   (read_gray_seen),
    .binary (read_pointer_seen)
  );

  synchronizer #(
    .WIDTH (3)
  ) u_sent_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (sent_count_gray),
    .data_out (sent_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (3)
  ) u_sent_binary (
    .gray   (sent_gray_seen),
    .binary (sent_seen)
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

  assign sent_delta   = sent_seen - sent_previous;
  assign link_stopped = (stall_count == 4'hF);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sent_previous  <= '0;
      cycle_count    <= '0;
      cycle_previous <= '0;
      stall_count    <= '0;
    end else begin
      sent_previous  <= sent_seen;
      cycle_count    <= cycle_seen;
      cycle_previous <= cycle_count;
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
  // The write side stops at once and the link side finishes the message on the wire. Both
  // pointers restart once the link side is seen in reset.
  localparam logic [1:0] PORT_RUN   = 2'd0;
  localparam logic [1:0] PORT_ENTER = 2'd1;
  localparam logic [1:0] PORT_RESET = 2'd2;
  localparam logic [1:0] PORT_LEAVE = 2'd3;

  logic [1:0] port_state;
  logic       clear;

  assign clear = (port_state == PORT_ENTER) && link_in_reset_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_state  <= PORT_RESET;
      hold        <= 1'b1;
      force_reset <= 1'b0;
    end else begin
      case (port_state)
        PORT_RUN: begin
          if (hold_request) begin
            port_state <= PORT_ENTER;
            hold       <= 1'b1;
          end
        end
        PORT_ENTER: begin
          if (clear) begin
            port_state <= PORT_RESET;
          end
        end
        PORT_RESET: begin
          if (!hold_request) begin
            port_state <= PORT_LEAVE;
            hold       <= 1'b0;
          end
        end
        default: begin
          if (hold_request) begin
            port_state <= PORT_ENTER;
            hold       <= 1'b1;
          end else if (!link_in_reset_seen) begin
            port_state <= PORT_RUN;
          end
        end
      endcase

      // A held port whose tx_clk has stopped is reset from here, so the handshake and the
      // memory test clock switch complete without that clock. The force lasts until the hold ends.
      force_reset <= hold && hold_request && (force_reset || link_stopped);
    end
  end

  assign in_reset = (port_state == PORT_RESET) || (port_state == PORT_LEAVE);

  // ==========================================================================
  // Write side
  // ==========================================================================
  // A message is taken from its first beat only, with room reserved for all six words, and
  // becomes visible to the link side once whole. A first beat in the middle of a message
  // abandons the words written so far.
  logic       running;
  logic       accepting;
  logic       accepting_next;
  logic [2:0] beat_count;
  logic [7:0] write_pointer;
  logic [7:0] write_address;
  logic [7:0] commit_pointer;
  logic [7:0] commit_pointer_next;
  logic [7:0] reserved_next;
  logic       accept_first;
  logic       write;
  logic       last_beat;

  assign running        = (port_state == PORT_RUN) && !hold_request;
  assign accept_first   = running && stream_valid && stream_first
                       && ((commit_pointer - read_pointer_seen) <= START_LIMIT);
  assign write          = accept_first || (running && stream_valid && !stream_first && accepting);
  assign last_beat      = write && !accept_first && (beat_count == 3'd5);
  assign write_address  = accept_first ? commit_pointer : write_pointer;

  assign accepting_next      = accept_first || (accepting && running && !last_beat
                                                && !(stream_valid && stream_first));
  assign commit_pointer_next = last_beat ? write_pointer + 8'd1 : commit_pointer;
  assign reserved_next       = commit_pointer_next + (accepting_next ? MESSAGE_WORDS : 8'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accepting      <= 1'b0;
      beat_count     <= 3'd0;
      write_pointer  <= '0;
      commit_pointer <= '0;
      stream_ready   <= 1'b0;
    end else begin
      stream_ready <= running && ((reserved_next - read_pointer_seen) <= READY_LIMIT);

      if (clear) begin
        accepting      <= 1'b0;
        beat_count     <= 3'd0;
        write_pointer  <= '0;
        commit_pointer <= '0;
      end else begin
        accepting      <= accepting_next;
        commit_pointer <= commit_pointer_next;

        if (accept_first) begin
          beat_count <= 3'd1;
        end else if (write) begin
          beat_count <= beat_count + 3'd1;
        end

        if (write) begin
          write_pointer <= write_address + 8'd1;
        end else if (!accepting_next) begin
          write_pointer <= commit_pointer_next;
        end
      end
    end
  end

  // tx_clk count of the stamp cycle in the tags of beats 0 and 1
  logic        tag_clock;
  logic [15:0] tag_high;
  logic [15:0] tag;

  clock_gate u_tag_gate (
    .clock       (clock),
    .enable      (accept_first),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_high <= '0;
    end else begin
      tag_high <= cycle_count[31:16];
    end
  end

  always_comb begin
    if (accept_first) begin
      tag = cycle_count[15:0];
    end else if (beat_count == 3'd1) begin
      tag = tag_high;
    end else begin
      tag = '0;
    end
  end

  // ==========================================================================
  // Macro pins and visible pointer
  // ==========================================================================
  logic [7:0] visible_pointer;
  logic [7:0] visible_pointer_next;

  assign visible_pointer_next = visible_pointer + 8'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ram_write_enable   <= 1'b0;
      ram_address        <= '0;
      ram_write_data     <= '0;
      visible_pointer    <= '0;
      write_pointer_gray <= '0;
    end else begin
      ram_write_enable <= write;
      ram_address      <= write_address;
      ram_write_data   <= {tag, stream_beat};

      // one Gray step per cycle towards the commit, each after its word is written
      if (clear) begin
        visible_pointer    <= '0;
        write_pointer_gray <= '0;
      end else if (visible_pointer != commit_pointer) begin
        visible_pointer    <= visible_pointer_next;
        write_pointer_gray <= visible_pointer_next ^ (visible_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clock) begin
    ram_read_data_q <= ram_read_data;
  end

endmodule
