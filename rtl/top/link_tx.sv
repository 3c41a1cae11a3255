// ============================================================================
// link_tx.sv: egress credits, residence correction and CRC generation
// ============================================================================

module link_tx (
  input  logic        tx_clock,
  input  logic        memory_clock,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        scan_en,

  // egress pins
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_credit,

  // port reset handshake
  input  logic        hold,
  input  logic        link_selected,
  output logic        port_in_reset,

  // TX FIFO port B
  output logic        ram_read_enable,
  output logic [7:0]  ram_address,
  input  logic [31:0] ram_read_data,
  output logic [31:0] ram_read_data_q,

  // counts crossing from and to the other domains
  input  logic [7:0]  write_pointer_gray,
  output logic [7:0]  read_pointer_gray,
  input  logic [15:0] egress_credit_gray,
  input  logic [7:0]  ingress_credit_gray,
  output logic [31:0] cycle_count_gray,
  output logic [2:0]  sent_count_gray
);

  // ==========================================================================
  // Residence offset
  // ==========================================================================
  // The tag is the tx_clk count seen in clk_core in the stamp cycle, which lags the count by two
  // core cycles and half a tx_clk cycle on average. The stamp itself refers to the FIFO write,
  // STAMP_TO_WRITE_CYCLES after the stamp cycle, so the residence from the write to the launch
  // edge is the counted time less both.
  localparam int STAMP_TO_WRITE_CYCLES = 2;
  localparam int CORE_PERIOD_PS        = 7519;
  localparam int TAG_LAG_CYCLES        = 2;
  localparam int LINK_HALF_PERIOD_PS   = 5000;
  localparam int RESIDENCE_OFFSET_NS   = -((LINK_HALF_PERIOD_PS
                                          + (TAG_LAG_CYCLES + STAMP_TO_WRITE_CYCLES) * CORE_PERIOD_PS
                                          + 500) / 1000);

  // ==========================================================================
  // Cycle count
  // ==========================================================================
  logic [31:0] cycle_count;
  logic [31:0] cycle_count_next;

  assign cycle_count_next = cycle_count + 32'd1;

  always_ff @(posedge tx_clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count      <= '0;
      cycle_count_gray <= '0;
    end else begin
      cycle_count      <= cycle_count_next;
      cycle_count_gray <= cycle_count_next ^ (cycle_count_next >> 1);
    end
  end

  // ==========================================================================
  // Ingress credits to the router
  // ==========================================================================
  logic [7:0] issued_gray_seen;
  logic [7:0] issued_count;
  logic [7:0] returned_count;
  logic       credit_owed;

  synchronizer #(
    .WIDTH (8)
  ) u_issued_sync (
    .clock    (tx_clock),
    .reset_n  (reset_n),
    .data_in  (ingress_credit_gray),
    .data_out (issued_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_issued_binary (
    .gray   (issued_gray_seen),
    .binary (issued_count)
  );

  assign credit_owed = (issued_count != returned_count);

  always_ff @(posedge tx_clock or negedge reset_n) begin
    if (!reset_n) begin
      returned_count <= '0;
      tx_credit      <= 1'b0;
    end else begin
      returned_count <= returned_count + {7'd0, credit_owed};
      tx_credit      <= credit_owed;
    end
  end

  // ==========================================================================
  // Egress credits from the router
  // ==========================================================================
  logic [15:0] granted_gray_seen;
  logic [15:0] granted_count;
  logic [15:0] consumed_count;
  logic        credit_available;
  logic        start;

  synchronizer #(
    .WIDTH (16)
  ) u_granted_sync (
    .clock    (tx_clock),
    .reset_n  (reset_n),
    .data_in  (egress_credit_gray),
    .data_out (granted_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (16)
  ) u_granted_binary (
    .gray   (granted_gray_seen),
    .binary (granted_count)
  );

  assign credit_available = (granted_count != consumed_count);

  always_ff @(posedge tx_clock or negedge reset_n) begin
    if (!reset_n) begin
      consumed_count <= '0;
    end else if (start) begin
      consumed_count <= consumed_count + 16'd1;
    end
  end

  // ==========================================================================
  // Port state
  // ==========================================================================
  logic hold_seen;
  logic running;
  logic sender_busy;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clock    (tx_clock),
    .reset_n  (port_reset_n),
    .data_in  (hold),
    .data_out (hold_seen)
  );

  // a message on the wire is finished before the port stops
  always_ff @(posedge tx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      running <= 1'b0;
    end else if (!running) begin
      running <= !hold_seen && link_selected;
    end else if (hold_seen && !sender_busy) begin
      running <= 1'b0;
    end
  end

  assign port_in_reset = !running;

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // A message takes seven cycles: six reads and a gap for the CRC beat.
  logic [7:0] write_gray_seen;
  logic [7:0] write_pointer_seen;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [7:0] words_ready;
  logic [2:0] slot;
  logic       read_now;
  logic [2:0] read_index;

  synchronizer #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clock    (tx_clock),
    .reset_n  (port_reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_write_pointer_binary (
    .gray   (write_gray_seen),
    .binary (write_pointer_seen)
  );

  assign words_ready       = write_pointer_seen - read_pointer;
  assign start             = running && !hold_seen && (slot == 3'd0)
                          && (words_ready >= 8'd6) && credit_available;
  assign read_now          = start || ((slot != 3'd0) && (slot != 3'd6));
  assign read_index        = start ? 3'd0 : slot;
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge tx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      slot              <= 3'd0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (!running) begin
      slot              <= 3'd0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      if (start) begin
        slot <= 3'd1;
      end else if (slot == 3'd6) begin
        slot <= 3'd0;
      end else if (slot != 3'd0) begin
        slot <= slot + 3'd1;
      end

      if (read_now) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // macro pins
  always_ff @(posedge memory_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      ram_read_enable <= 1'b0;
      ram_address     <= '0;
    end else begin
      ram_read_enable <= read_now;
      ram_address     <= read_pointer;
    end
  end

  always_ff @(posedge memory_clock) begin
    ram_read_data_q <= ram_read_data;
  end

  // ==========================================================================
  // Word pipeline
  // ==========================================================================
  // pin register, macro output, read data register, beat register
  logic        pin_valid;
  logic [2:0]  pin_index;
  logic        macro_valid;
  logic [2:0]  macro_index;
  logic        word_valid;
  logic [2:0]  word_index;
  logic        beat_valid;
  logic [2:0]  beat_index;
  logic [15:0] beat;

  always_ff @(posedge tx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      pin_valid   <= 1'b0;
      pin_index   <= 3'd0;
      macro_valid <= 1'b0;
      macro_index <= 3'd0;
      word_valid  <= 1'b0;
      word_index  <= 3'd0;
      beat_valid  <= 1'b0;
      beat_index  <= 3'd0;
      beat        <= '0;
    end else begin
      pin_valid   <= read_now;
      pin_index   <= read_index;
      macro_valid <= pin_valid;
      macro_index <= pin_index;
      word_valid  <= macro_valid;
      word_index  <= macro_index;
      beat_valid  <= word_valid;
      beat_index  <= word_index;
      beat        <= ram_read_data_q[15:0];
    end
  end

  // ==========================================================================
  // Residence
  // ==========================================================================
  // Beat 0 leaves on the edge after beat 1's word is in the read register.
  logic        tag_clock;
  logic [15:0] tag_low;
  logic        timed;
  logic        residence_clock;
  logic [31:0] residence;
  logic        addend_clock;
  logic [63:0] addend;
  logic [35:0] residence_ns;
  logic [63:0] addend_next;

  clock_gate u_tag_gate (
    .clock       (tx_clock),
    .enable      (word_valid && (word_index == 3'd0)),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      tag_low <= '0;
      timed   <= 1'b0;
    end else begin
      tag_low <= ram_read_data_q[31:16];
      timed   <= (ram_read_data_q[7:0] == 8'h01) || (ram_read_data_q[7:0] == 8'h03);
    end
  end

  clock_gate u_residence_gate (
    .clock       (tx_clock),
    .enable      (word_valid && (word_index == 3'd1)),
    .test_enable (scan_en),
    .gated_clock (residence_clock)
  );

  always_ff @(posedge residence_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      residence <= '0;
    end else begin
      residence <= cycle_count_next - {ram_read_data_q[31:16], tag_low};
    end
  end

  // ten nanoseconds a cycle
  assign residence_ns = {1'b0, residence, 3'd0} + {3'd0, residence, 1'b0};
  assign addend_next  = timed ? ({28'd0, residence_ns} + 64'(signed'(RESIDENCE_OFFSET_NS))) : '0;

  clock_gate u_addend_gate (
    .clock       (tx_clock),
    .enable      (beat_valid && (beat_index == 3'd1)),
    .test_enable (scan_en),
    .gated_clock (addend_clock)
  );

  always_ff @(posedge addend_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      addend <= '0;
    end else begin
      addend <= addend_next;
    end
  end

  // ==========================================================================
  // Payload correction
  // ==========================================================================
  logic [15:0] addend_part;
  logic        carry;
  logic        carry_in;
  logic [16:0] sum;

  always_comb begin
    case (beat_index)
      3'd2:    addend_part = addend[15:0];
      3'd3:    addend_part = addend[31:16];
      3'd4:    addend_part = addend[47:32];
      3'd5:    addend_part = addend[63:48];
      default: addend_part = '0;
    endcase
  end

  assign carry_in = carry && (beat_index >= 3'd3);
  assign sum      = {1'b0, beat} + {1'b0, addend_part} + {16'd0, carry_in};

  // ==========================================================================
  // CRC and egress register
  // ==========================================================================
  logic [15:0] crc;
  logic [15:0] crc_base;
  logic [15:0] crc_next;
  logic        crc_due;
  logic        crc_sent;

  assign crc_base = (beat_index == 3'd0) ? 16'hFFFF : crc;
  assign crc_sent = crc_due && !beat_valid;

  crc16_beat u_crc (
    .crc_in  (crc_base),
    .beat    (sum[15:0]),
    .crc_out (crc_next)
  );

  always_ff @(posedge tx_clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
      crc      <= '0;
      crc_due  <= 1'b0;
      carry    <= 1'b0;
    end else if (beat_valid) begin
      tx_data  <= sum[15:0];
      tx_valid <= 1'b1;
      crc      <= crc_next;
      crc_due  <= (beat_index == 3'd5);
      carry    <= sum[16];
    end else if (crc_due) begin
      tx_data  <= crc;
      tx_valid <= 1'b1;
      crc_due  <= 1'b0;
    end else begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
    end
  end

  assign sender_busy = (slot != 3'd0) || pin_valid || macro_valid || word_valid || beat_valid
                    || crc_due;

  // ==========================================================================
  // Sent count
  // ==========================================================================
  logic [2:0] sent_count;
  logic [2:0] sent_count_next;

  assign sent_count_next = sent_count + {2'd0, crc_sent};

  always_ff @(posedge tx_clock or negedge reset_n) begin
    if (!reset_n) begin
      sent_count      <= '0;
      sent_count_gray <= '0;
    end else begin
      sent_count      <= sent_count_next;
      sent_count_gray <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

endmodule
