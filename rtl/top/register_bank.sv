// ============================================================================
// register_bank.sv: top registers, address decode and interrupt
// ============================================================================

module register_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // requests from the SPI slave
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_write_data,
  output logic        response_valid,
  output logic [15:0] response_data,

  // register bus to the partitions
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  output logic        forwarding_write,
  output logic        forwarding_read,
  input  logic        forwarding_ready,
  input  logic [15:0] forwarding_read_data,
  output logic        timekeeping_write,
  output logic        timekeeping_read,
  input  logic        timekeeping_ready,
  input  logic [15:0] timekeeping_read_data,

  // control
  output logic        rx_reset,
  output logic        tx_reset,
  output logic        mbist_start,
  output logic [6:0]  mbist_inject,
  output logic [15:0] stale_limit,

  // status
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,
  input  logic        credits_ready,
  input  logic        rx_locked,
  input  logic [6:0]  mbist_fail,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic        mbist_refused,
  input  logic [15:0] mbist_cycles,

  // events
  input  logic        mbist_done_event,
  input  logic        mbist_fail_event,
  input  logic        mbist_refused_event,
  input  logic [2:0]  rx_message_delta,
  input  logic [2:0]  rx_discard_delta,
  input  logic [2:0]  tx_message_delta,

  // interrupt
  input  logic        timekeeping_irq,
  output logic        irq
);

  localparam logic [15:0] CHIP_ID             = 16'h4B31;
  localparam logic [15:0] STALE_LIMIT_RESET   = 16'h0400;
  localparam int          PARTITION_TIMEOUT   = 31;

  localparam logic [4:0] ADDRESS_ID           = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL      = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS       = 5'h02;
  localparam logic [4:0] ADDRESS_MBIST_STATUS = 5'h03;
  localparam logic [4:0] ADDRESS_MBIST_CYCLES = 5'h04;
  localparam logic [4:0] ADDRESS_MBIST_INJECT = 5'h05;
  localparam logic [4:0] ADDRESS_IRQ_STATUS   = 5'h06;
  localparam logic [4:0] ADDRESS_IRQ_ENABLE   = 5'h07;
  localparam logic [4:0] ADDRESS_RX_MESSAGES  = 5'h08;
  localparam logic [4:0] ADDRESS_RX_DISCARDS  = 5'h09;
  localparam logic [4:0] ADDRESS_TX_MESSAGES  = 5'h0A;
  localparam logic [4:0] ADDRESS_STALE_LIMIT  = 5'h0B;

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic top_request;
  logic forwarding_request;
  logic timekeeping_request;
  logic top_write;
  logic top_read;

  assign top_request         = request_valid && (request_address[6:5] == 2'b00);
  assign forwarding_request  = request_valid && (request_address[6:5] == 2'b01);
  assign timekeeping_request = request_valid && request_address[6];
  assign top_write           = top_request && request_write;
  assign top_read            = top_request && !request_write;

  // ==========================================================================
  // Partition access
  // ==========================================================================
  // A partition that never answers is given 0 after the timeout, so the SPI slave cannot hang.
  logic       bus_clock;
  logic       waiting;
  logic [4:0] wait_count;
  logic       partition_ready;
  logic [15:0] partition_data;
  logic       timed_out;

  clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (forwarding_request || timekeeping_request),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_address    <= '0;
      reg_write_data <= '0;
    end else begin
      reg_address    <= request_address;
      reg_write_data <= request_write ? request_write_data : 16'd0;
    end
  end

  assign timed_out = waiting && (wait_count == 5'(PARTITION_TIMEOUT));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forwarding_write  <= 1'b0;
      forwarding_read   <= 1'b0;
      timekeeping_write <= 1'b0;
      timekeeping_read  <= 1'b0;
      waiting           <= 1'b0;
      wait_count        <= '0;
      partition_ready   <= 1'b0;
      partition_data    <= '0;
    end else begin
      forwarding_write  <= forwarding_request && request_write;
      forwarding_read   <= forwarding_request && !request_write;
      timekeeping_write <= timekeeping_request && request_write;
      timekeeping_read  <= timekeeping_request && !request_write;

      partition_ready <= waiting && (forwarding_ready || timekeeping_ready || timed_out);
      partition_data  <= forwarding_ready  ? forwarding_read_data
                       : timekeeping_ready ? timekeeping_read_data
                       : 16'd0;

      if (forwarding_request || timekeeping_request) begin
        waiting    <= 1'b1;
        wait_count <= '0;
      end else if (waiting) begin
        if (forwarding_ready || timekeeping_ready || timed_out) begin
          waiting <= 1'b0;
        end else begin
          wait_count <= wait_count + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [15:0] rx_messages;
  logic [15:0] rx_discards;
  logic [15:0] tx_messages;
  logic        limit_clock;

  assign irq_events = {(rx_discard_delta != 3'd0), mbist_refused_event, mbist_fail_event,
                       mbist_done_event};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_reset     <= 1'b0;
      tx_reset     <= 1'b0;
      mbist_start  <= 1'b0;
      mbist_inject <= '0;
      irq_enable   <= '0;
      irq_status   <= '0;
      rx_messages  <= '0;
      rx_discards  <= '0;
      tx_messages  <= '0;
    end else begin
      mbist_start <= top_write && (request_address[4:0] == ADDRESS_CONTROL)
                  && request_write_data[4];

      if (top_write && (request_address[4:0] == ADDRESS_CONTROL)) begin
        rx_reset <= request_write_data[0];
        tx_reset <= request_write_data[1];
      end
      if (top_write && (request_address[4:0] == ADDRESS_MBIST_INJECT)) begin
        mbist_inject <= request_write_data[6:0];
      end
      if (top_write && (request_address[4:0] == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= request_write_data[3:0];
      end

      // an event in the cycle of the clearing write leaves its bit set
      if (top_write && (request_address[4:0] == ADDRESS_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~request_write_data[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end

      rx_messages <= rx_messages + {13'd0, rx_message_delta};
      rx_discards <= rx_discards + {13'd0, rx_discard_delta};
      tx_messages <= tx_messages + {13'd0, tx_message_delta};
    end
  end

  // The gate stays open while reset is asserted, so the reset value is also
  // taken when reset_n is low from power-up and never falls.
  clock_gate u_limit_gate (
    .clock       (clock),
    .enable      (!reset_n || (top_write && (request_address[4:0] == ADDRESS_STALE_LIMIT))),
    .test_enable (scan_en),
    .gated_clock (limit_clock)
  );

  always_ff @(posedge limit_clock or negedge reset_n) begin
    if (!reset_n) begin
      stale_limit <= STALE_LIMIT_RESET;
    end else begin
      stale_limit <= request_write_data;
    end
  end

  // ==========================================================================
  // Read and response
  // ==========================================================================
  logic [15:0] top_read_data;

  always_comb begin
    case (request_address[4:0])
      ADDRESS_ID:           top_read_data = CHIP_ID;
      ADDRESS_CONTROL:      top_read_data = {14'd0, tx_reset, rx_reset};
      ADDRESS_STATUS:       top_read_data = {12'd0, rx_locked, credits_ready, tx_in_reset,
                                             rx_in_reset};
      ADDRESS_MBIST_STATUS: top_read_data = {5'd0, mbist_refused, mbist_busy, mbist_done, 1'b0,
                                             mbist_fail};
      ADDRESS_MBIST_CYCLES: top_read_data = mbist_cycles;
      ADDRESS_MBIST_INJECT: top_read_data = {9'd0, mbist_inject};
      ADDRESS_IRQ_STATUS:   top_read_data = {12'd0, irq_status};
      ADDRESS_IRQ_ENABLE:   top_read_data = {12'd0, irq_enable};
      ADDRESS_RX_MESSAGES:  top_read_data = rx_messages;
      ADDRESS_RX_DISCARDS:  top_read_data = rx_discards;
      ADDRESS_TX_MESSAGES:  top_read_data = tx_messages;
      ADDRESS_STALE_LIMIT:  top_read_data = stale_limit;
      default:              top_read_data = 16'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_data  <= '0;
      irq            <= 1'b0;
    end else begin
      response_valid <= top_request || partition_ready;
      response_data  <= top_read ? top_read_data
                      : partition_ready ? partition_data
                      : 16'd0;
      irq            <= ((irq_status & irq_enable) != 4'd0) || timekeeping_irq;
    end
  end

endmodule
