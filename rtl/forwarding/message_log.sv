// ============================================================================
// message_log.sv: log of forwarded messages with register readout
// ============================================================================

module message_log (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  // forwarded messages
  input  logic         entry_write,
  input  logic [95:0]  entry_beats,
  input  logic [31:0]  entry_arrival,
  input  logic         log_enable,

  // readout
  input  logic [7:0]   select,
  input  logic         copy_request,
  output logic         copy_done,
  output logic [127:0] entry_copy,
  output logic [7:0]   write_index,
  output logic [15:0]  entry_count,

  // memory test command bus
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  input  logic [1:0]   bist_inject,
  output logic [1:0]   bist_fail
);

  // ==========================================================================
  // Test window
  // ==========================================================================
  // The collars delay bist_enable by one cycle to the macros. A functional access is kept a
  // cycle clear of every BIST_EN change, as the macro requires.
  logic [1:0] test_history;
  logic       test_window;
  logic       test_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_history <= 2'b00;
    end else begin
      test_history <= {test_history[0], bist_enable};
    end
  end

  assign test_window = bist_enable | test_history[0] | test_history[1];
  assign test_end    = test_history[0] & !bist_enable;

  // ==========================================================================
  // Write index and count
  // ==========================================================================
  logic write_now;
  logic count_clock;

  assign write_now = entry_write & log_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= 8'd0;
    end else if (test_end) begin
      write_index <= 8'd0;
    end else if (write_now) begin
      write_index <= write_index + 8'd1;
    end
  end

  clock_gate u_gate_count (
    .clock       (clock),
    .enable      (write_now | test_end),
    .test_enable (scan_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_count <= 16'd0;
    end else if (test_end) begin
      entry_count <= 16'd0;
    end else begin
      entry_count <= entry_count + 16'd1;
    end
  end

  // ==========================================================================
  // Copy sequence
  // ==========================================================================
  // A copy that meets a log write waits one cycle, so the write goes first.
  logic copy_pending;
  logic read_issue;
  logic zero_copy;
  logic read_issued;
  logic read_landed;

  assign read_issue = copy_pending & !write_now & !test_window;
  assign zero_copy  = copy_pending & test_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_pending <= 1'b0;
      read_issued  <= 1'b0;
      read_landed  <= 1'b0;
      copy_done    <= 1'b0;
    end else begin
      copy_pending <= copy_request | (copy_pending & !read_issue & !zero_copy);
      read_issued  <= read_issue;
      read_landed  <= read_issued;
      copy_done    <= read_landed | zero_copy;
    end
  end

  // ==========================================================================
  // Log memories
  // ==========================================================================
  logic [7:0]  log_address;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic [63:0] read_low;
  logic [63:0] read_high;

  logic        low_bist_enable;
  logic        low_bist_write;
  logic        low_bist_read;
  logic [7:0]  low_bist_address;
  logic [63:0] low_bist_write_data;
  logic        high_bist_enable;
  logic        high_bist_write;
  logic        high_bist_read;
  logic [7:0]  high_bist_address;
  logic [63:0] high_bist_write_data;

  assign log_address = write_now ? write_index : select;

  // beats 0 to 3
  sram_1p_256x64 u_log_ram_low (
    .clock           (clock),
    .write_enable    (write_now),
    .read_enable     (read_issue),
    .address         (log_address),
    .write_data      (entry_beats[63:0]),
    .read_data       (read_data_low),
    .bist_enable     (low_bist_enable),
    .bist_write      (low_bist_write),
    .bist_read       (low_bist_read),
    .bist_address    (low_bist_address),
    .bist_write_data (low_bist_write_data)
  );

  // beats 4 and 5, arrival bits 31:0
  sram_1p_256x64 u_log_ram_high (
    .clock           (clock),
    .write_enable    (write_now),
    .read_enable     (read_issue),
    .address         (log_address),
    .write_data      ({entry_arrival, entry_beats[95:64]}),
    .read_data       (read_data_high),
    .bist_enable     (high_bist_enable),
    .bist_write      (high_bist_write),
    .bist_read       (high_bist_read),
    .bist_address    (high_bist_address),
    .bist_write_data (high_bist_write_data)
  );

  // read data registers at the macro pins
  always_ff @(posedge clock) begin
    read_low  <= read_data_low;
    read_high <= read_data_high;
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================
  logic holding_clock;

  clock_gate u_gate_holding (
    .clock       (clock),
    .enable      (read_landed | zero_copy),
    .test_enable (scan_enable),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (zero_copy) begin
      entry_copy <= '0;
    end else begin
      entry_copy <= {read_high, read_low};
    end
  end

  // ==========================================================================
  // Memory test collars
  // ==========================================================================
  bist_collar #(
    .WIDTH (64)
  ) u_log_collar_low (
    .clock                 (clock),
    .reset_n               (reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (bist_inject[0]),
    .macro_bist_enable     (low_bist_enable),
    .macro_bist_write      (low_bist_write),
    .macro_bist_read       (low_bist_read),
    .macro_bist_address    (low_bist_address),
    .macro_bist_write_data (low_bist_write_data),
    .read_data             (read_low),
    .fail                  (bist_fail[0])
  );

  bist_collar #(
    .WIDTH (64)
  ) u_log_collar_high (
    .clock                 (clock),
    .reset_n               (reset_n),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_inject           (bist_inject[1]),
    .macro_bist_enable     (high_bist_enable),
    .macro_bist_write      (high_bist_write),
    .macro_bist_read       (high_bist_read),
    .macro_bist_address    (high_bist_address),
    .macro_bist_write_data (high_bist_write_data),
    .read_data             (read_high),
    .fail                  (bist_fail[1])
  );

endmodule
