// ============================================================================
// forwarding.sv: dedup and log partition
// ============================================================================

module forwarding (
  input  logic        clk_core,
  input  logic        rst_n,

  // message stream from the RX FIFO side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [15:0] in_beat,
  input  logic [63:0] in_arrival,
  input  logic        in_stale,

  // message stream to timekeeping
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [15:0] out_beat,
  output logic [63:0] out_arrival,
  output logic        out_stale,

  // register bus
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [15:0] reg_read_data,
  output logic        reg_ready,

  // memory test command bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  input  logic [3:0]  bist_inject,
  output logic [3:0]  bist_fail,

  // scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic        in_valid_q;
  logic        in_first_q;
  logic [15:0] in_beat_q;
  logic        out_ready_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      in_first_q  <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      in_first_q  <= in_first;
      out_ready_q <= out_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    in_beat_q <= in_beat;
  end

  // register bus
  logic        reg_write_q;
  logic        reg_read_q;
  logic [6:0]  reg_address_q;
  logic [7:0]  reg_write_data_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_write_q      <= 1'b0;
      reg_read_q       <= 1'b0;
      reg_address_q    <= 7'd0;
      reg_write_data_q <= 8'd0;
    end else begin
      reg_write_q      <= reg_write;
      reg_read_q       <= reg_read;
      reg_address_q    <= reg_address;
      reg_write_data_q <= reg_write_data[7:0];
    end
  end

  // memory test command bus
  logic        bist_enable_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [7:0]  bist_address_q;
  logic        bist_data_q;
  logic        bist_check_q;
  logic        bist_clear_q;
  logic [3:0]  bist_inject_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q  <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_read_q    <= 1'b0;
      bist_address_q <= 8'd0;
      bist_data_q    <= 1'b0;
      bist_check_q   <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_inject_q  <= 4'd0;
    end else begin
      bist_enable_q  <= bist_enable;
      bist_write_q   <= bist_write;
      bist_read_q    <= bist_read;
      bist_address_q <= bist_address;
      bist_data_q    <= bist_data;
      bist_check_q   <= bist_check;
      bist_clear_q   <= bist_clear;
      bist_inject_q  <= bist_inject;
    end
  end

  // Scan is inserted by the flow, and the high write data bits name no forwarding register.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode, reg_write_data[15:8]};
  assign scan_out      = 8'd0;

  // ==========================================================================
  // Duplicate drop
  // ==========================================================================
  logic drop_enable;
  logic verdict_valid;
  logic verdict_forward;
  logic dedup_busy;

  dedup u_dedup (
    .clock           (clk_core),
    .reset_n         (rst_n),
    .scan_enable     (scan_en),
    .beat_valid      (in_valid_q),
    .beat_first      (in_first_q),
    .beat            (in_beat_q),
    .drop_enable     (drop_enable),
    .verdict_valid   (verdict_valid),
    .verdict_forward (verdict_forward),
    .busy            (dedup_busy),
    .bist_enable     (bist_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_address    (bist_address_q),
    .bist_data       (bist_data_q),
    .bist_check      (bist_check_q),
    .bist_clear      (bist_clear_q),
    .bist_inject     (bist_inject_q[1:0]),
    .bist_fail       (bist_fail[1:0])
  );

  // ==========================================================================
  // Assembly and output stream
  // ==========================================================================
  logic        entry_write;
  logic [95:0] entry_beats;
  logic [31:0] entry_arrival;
  logic        message_accepted;
  logic        message_dropped;
  logic        buffer_busy;

  message_buffer u_message_buffer (
    .clock            (clk_core),
    .reset_n          (rst_n),
    .scan_enable      (scan_en),
    .beat_valid       (in_valid_q),
    .beat_first       (in_first_q),
    .beat             (in_beat_q),
    .port_arrival     (in_arrival),
    .port_stale       (in_stale),
    .verdict_valid    (verdict_valid),
    .verdict_forward  (verdict_forward),
    .out_ready_seen   (out_ready_q),
    .test_active      (bist_enable_q),
    .in_ready         (in_ready),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_beat         (out_beat),
    .out_arrival      (out_arrival),
    .out_stale        (out_stale),
    .entry_write      (entry_write),
    .entry_beats      (entry_beats),
    .entry_arrival    (entry_arrival),
    .message_accepted (message_accepted),
    .message_dropped  (message_dropped),
    .busy             (buffer_busy)
  );

  // ==========================================================================
  // Log
  // ==========================================================================
  logic         log_enable;
  logic [7:0]   log_select;
  logic         copy_request;
  logic         copy_done;
  logic [127:0] entry_copy;
  logic [7:0]   log_write_index;
  logic [15:0]  log_count;

  message_log u_message_log (
    .clock         (clk_core),
    .reset_n       (rst_n),
    .scan_enable   (scan_en),
    .entry_write   (entry_write),
    .entry_beats   (entry_beats),
    .entry_arrival (entry_arrival),
    .log_enable    (log_enable),
    .select        (log_select),
    .copy_request  (copy_request),
    .copy_done     (copy_done),
    .entry_copy    (entry_copy),
    .write_index   (log_write_index),
    .entry_count   (log_count),
    .bist_enable   (bist_enable_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_data     (bist_data_q),
    .bist_check    (bist_check_q),
    .bist_clear    (bist_clear_q),
    .bist_inject   (bist_inject_q[3:2]),
    .bist_fail     (bist_fail[3:2])
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  forwarding_registers u_registers (
    .clock            (clk_core),
    .reset_n          (rst_n),
    .scan_enable      (scan_en),
    .reg_write        (reg_write_q),
    .reg_read         (reg_read_q),
    .reg_address      (reg_address_q),
    .reg_write_data   (reg_write_data_q),
    .reg_read_data    (reg_read_data),
    .reg_ready        (reg_ready),
    .drop_enable      (drop_enable),
    .log_enable       (log_enable),
    .log_select       (log_select),
    .copy_request     (copy_request),
    .copy_done        (copy_done),
    .entry_copy       (entry_copy),
    .log_write_index  (log_write_index),
    .log_count        (log_count),
    .message_taken    (verdict_valid),
    .message_accepted (message_accepted),
    .message_dropped  (message_dropped),
    .busy             (dedup_busy | buffer_busy)
  );

endmodule
