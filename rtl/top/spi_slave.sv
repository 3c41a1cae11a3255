// ============================================================================
// spi_slave.sv: mode 0 SPI slave and its crossing into clk_core
// ============================================================================

module spi_slave (
  // SPI domain
  input  logic        spi_clock,
  input  logic        spi_reset_n,
  input  logic        frame_reset_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,

  // clk_core domain
  input  logic        clock,
  input  logic        reset_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_write_data,
  input  logic        response_valid,
  input  logic [15:0] response_data
);

  // ==========================================================================
  // Frame shift
  // ==========================================================================
  // Edges are counted from 1; bit_count holds the edges already seen in the frame.
  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic [14:0] miso_shift;
  logic        miso;
  logic        read_toggle;
  logic        read_ack_seen;
  logic [15:0] read_data_held;
  logic        address_edge;
  logic        launch_edge;
  logic        last_edge;
  logic        read_frame;

  assign address_edge = (bit_count == 6'd7);
  assign launch_edge  = (bit_count == 6'd15);
  assign last_edge    = (bit_count == 6'd31);
  assign read_frame   = !shift[14];

  always_ff @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count  <= '0;
      shift      <= '0;
      miso       <= 1'b0;
      miso_shift <= '0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[29:0], spi_mosi};

      // read data launched from the sixteenth edge, held data qualified by the returned toggle
      if (launch_edge) begin
        if (read_frame && (read_ack_seen == read_toggle)) begin
          {miso, miso_shift} <= read_data_held;
        end else begin
          {miso, miso_shift} <= '0;
        end
      end else if ((bit_count > 6'd15) && (bit_count < 6'd31)) begin
        {miso, miso_shift} <= {miso_shift, 1'b0};
      end else begin
        miso <= 1'b0;
      end
    end
  end

  assign spi_miso = miso;

  // ==========================================================================
  // Requests
  // ==========================================================================
  // Cleared by rst_n only, so a write finished at the last edge survives spi_cs_n.
  logic        write_toggle;
  logic [6:0]  read_address;
  logic        write_clock;
  logic        write_load;
  logic [6:0]  write_address;
  logic [15:0] write_data;

  assign write_load = last_edge && shift[30];

  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      read_toggle  <= 1'b0;
      read_address <= '0;
      write_toggle <= 1'b0;
    end else begin
      if (address_edge && !shift[6]) begin
        read_address <= {shift[5:0], spi_mosi};
        read_toggle  <= !read_toggle;
      end
      if (write_load) begin
        write_toggle <= !write_toggle;
      end
    end
  end

  clock_gate u_write_gate (
    .clock       (spi_clock),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_address <= shift[29:23];
      write_data    <= {shift[14:0], spi_mosi};
    end
  end

  // ==========================================================================
  // Crossing into clk_core
  // ==========================================================================
  logic read_toggle_seen;
  logic write_toggle_seen;
  logic read_taken;
  logic write_taken;
  logic read_ack;
  logic busy;
  logic busy_read;

  synchronizer #(
    .WIDTH (2)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  ({read_toggle, write_toggle}),
    .data_out ({read_toggle_seen, write_toggle_seen})
  );

  // the older request is a write whenever both are pending
  logic take_write;
  logic take_read;
  logic request_clock;

  assign take_write = !busy && (write_toggle_seen != write_taken);
  assign take_read  = !busy && !take_write && (read_toggle_seen != read_taken);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_taken    <= 1'b0;
      write_taken   <= 1'b0;
      busy          <= 1'b0;
      busy_read     <= 1'b0;
      read_ack      <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= take_write || take_read;
      if (take_write || take_read) begin
        busy          <= 1'b1;
        busy_read     <= take_read;
        request_write <= take_write;
      end else if (busy && response_valid) begin
        busy <= 1'b0;
        if (busy_read) begin
          read_ack <= read_taken;
        end
      end
      if (take_write) begin
        write_taken <= write_toggle_seen;
      end
      if (take_read) begin
        read_taken <= read_toggle_seen;
      end
    end
  end

  // the held SPI words are stable once their toggle has crossed
  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (take_write || take_read),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_address    <= '0;
      request_write_data <= '0;
    end else begin
      request_address    <= take_write ? write_address : read_address;
      request_write_data <= take_write ? write_data : 16'd0;
    end
  end

  logic read_data_clock;

  clock_gate u_read_data_gate (
    .clock       (clock),
    .enable      (busy && busy_read && response_valid),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_held <= '0;
    end else begin
      read_data_held <= response_data;
    end
  end

  synchronizer u_ack_sync (
    .clock    (spi_clock),
    .reset_n  (spi_reset_n),
    .data_in  (read_ack),
    .data_out (read_ack_seen)
  );

endmodule
