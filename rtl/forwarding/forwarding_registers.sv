// ============================================================================
// forwarding_registers.sv: forwarding register bank and counters
// ============================================================================

module forwarding_registers (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  // register bus, registered at the partition boundary
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [6:0]   reg_address,
  input  logic [7:0]   reg_write_data,
  output logic [15:0]  reg_read_data,
  output logic         reg_ready,

  // control
  output logic         drop_enable,
  output logic         log_enable,

  // log
  output logic [7:0]   log_select,
  output logic         copy_request,
  input  logic         copy_done,
  input  logic [127:0] entry_copy,
  input  logic [7:0]   log_write_index,
  input  logic [15:0]  log_count,

  // counted events
  input  logic         message_taken,
  input  logic         message_accepted,
  input  logic         message_dropped,
  input  logic         busy
);

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [6:0] ADDRESS_DEDUP_CONTROL    = 7'h20;
  localparam logic [6:0] ADDRESS_ACCEPTED         = 7'h21;
  localparam logic [6:0] ADDRESS_DROPPED          = 7'h22;
  localparam logic [6:0] ADDRESS_DEDUP_MESSAGES   = 7'h23;
  localparam logic [6:0] ADDRESS_DEDUP_MESSAGES_H = 7'h24;
  localparam logic [6:0] ADDRESS_DEDUP_CYCLES     = 7'h25;
  localparam logic [6:0] ADDRESS_DEDUP_CYCLES_H   = 7'h26;
  localparam logic [6:0] ADDRESS_LOG_WRITE_INDEX  = 7'h28;
  localparam logic [6:0] ADDRESS_LOG_COUNT        = 7'h29;
  localparam logic [6:0] ADDRESS_LOG_SELECT       = 7'h2A;
  localparam logic [6:0] ADDRESS_LOG_DATA0        = 7'h30;
  localparam logic [3:0] ADDRESS_LOG_DATA_PAGE    = 4'h6;

  // ==========================================================================
  // Writes
  // ==========================================================================
  logic write_control;
  logic counter_clear;

  assign write_control = reg_write & (reg_address == ADDRESS_DEDUP_CONTROL);
  assign counter_clear = write_control & reg_write_data[4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_enable <= 1'b1;
      log_enable  <= 1'b1;
    end else if (write_control) begin
      drop_enable <= reg_write_data[0];
      log_enable  <= reg_write_data[1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      log_select <= 8'd0;
    end else if (reg_write && (reg_address == ADDRESS_LOG_SELECT)) begin
      log_select <= reg_write_data;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [15:0] accepted_count;
  logic [15:0] dropped_count;
  logic [31:0] message_count;
  logic [31:0] cycle_count;
  logic        accepted_clock;
  logic        dropped_clock;
  logic        message_clock;
  logic        cycle_clock;

  clock_gate u_gate_accepted (
    .clock       (clock),
    .enable      (message_accepted | counter_clear),
    .test_enable (scan_enable),
    .gated_clock (accepted_clock)
  );

  always_ff @(posedge accepted_clock or negedge reset_n) begin
    if (!reset_n) begin
      accepted_count <= 16'd0;
    end else if (counter_clear) begin
      accepted_count <= 16'd0;
    end else begin
      accepted_count <= accepted_count + 16'd1;
    end
  end

  clock_gate u_gate_dropped (
    .clock       (clock),
    .enable      (message_dropped | counter_clear),
    .test_enable (scan_enable),
    .gated_clock (dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_count <= 16'd0;
    end else if (counter_clear) begin
      dropped_count <= 16'd0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  clock_gate u_gate_messages (
    .clock       (clock),
    .enable      (message_taken | counter_clear),
    .test_enable (scan_enable),
    .gated_clock (message_clock)
  );

  always_ff @(posedge message_clock or negedge reset_n) begin
    if (!reset_n) begin
      message_count <= 32'd0;
    end else if (counter_clear) begin
      message_count <= 32'd0;
    end else begin
      message_count <= message_count + 32'd1;
    end
  end

  clock_gate u_gate_cycles (
    .clock       (clock),
    .enable      (busy | counter_clear),
    .test_enable (scan_enable),
    .gated_clock (cycle_clock)
  );

  always_ff @(posedge cycle_clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= 32'd0;
    end else if (counter_clear) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // Reading DEDUP_MESSAGES freezes both counters for the next three reads.
  logic        read_messages;
  logic        hold_clock;
  logic [15:0] hold_message_high;
  logic [31:0] hold_cycles;

  assign read_messages = reg_read & (reg_address == ADDRESS_DEDUP_MESSAGES);

  clock_gate u_gate_hold (
    .clock       (clock),
    .enable      (read_messages),
    .test_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_message_high <= message_count[31:16];
    hold_cycles       <= cycle_count;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================
  logic        log_data_read;
  logic        read_log_data0;
  logic [15:0] read_value;
  logic [15:0] log_word;

  assign log_data_read  = (reg_address[6:3] == ADDRESS_LOG_DATA_PAGE);
  assign read_log_data0 = reg_read & (reg_address == ADDRESS_LOG_DATA0);
  assign copy_request   = read_log_data0;

  always_comb begin
    case (reg_address[2:0])
      3'd0:    log_word = entry_copy[15:0];
      3'd1:    log_word = entry_copy[31:16];
      3'd2:    log_word = entry_copy[47:32];
      3'd3:    log_word = entry_copy[63:48];
      3'd4:    log_word = entry_copy[79:64];
      3'd5:    log_word = entry_copy[95:80];
      3'd6:    log_word = entry_copy[111:96];
      default: log_word = entry_copy[127:112];
    endcase
  end

  always_comb begin
    read_value = 16'd0;
    case (reg_address)
      ADDRESS_DEDUP_CONTROL:    read_value = {14'd0, log_enable, drop_enable};
      ADDRESS_ACCEPTED:         read_value = accepted_count;
      ADDRESS_DROPPED:          read_value = dropped_count;
      ADDRESS_DEDUP_MESSAGES:   read_value = message_count[15:0];
      ADDRESS_DEDUP_MESSAGES_H: read_value = hold_message_high;
      ADDRESS_DEDUP_CYCLES:     read_value = hold_cycles[15:0];
      ADDRESS_DEDUP_CYCLES_H:   read_value = hold_cycles[31:16];
      ADDRESS_LOG_WRITE_INDEX:  read_value = {8'd0, log_write_index};
      ADDRESS_LOG_COUNT:        read_value = log_count;
      ADDRESS_LOG_SELECT:       read_value = {8'd0, log_select};
      default:                  read_value = log_data_read ? log_word : 16'd0;
    endcase
  end

  // ==========================================================================
  // Answer
  // ==========================================================================
  // LOG_DATA0 answers once the copy has landed in the holding register.
  logic answer_now;
  logic answer_read;

  assign answer_now  = reg_write | (reg_read & !read_log_data0) | copy_done;
  assign answer_read = (reg_read & !read_log_data0) | copy_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ready     <= 1'b0;
      reg_read_data <= 16'd0;
    end else begin
      reg_ready     <= answer_now;
      reg_read_data <= answer_read ? read_value : 16'd0;
    end
  end

endmodule
