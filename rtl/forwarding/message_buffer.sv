// ============================================================================
// message_buffer.sv: message assembly, output buffer and stream pacing
// ============================================================================

module message_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  // beats from the partition input register
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [15:0]  beat,

  // arrival at the partition port, valid with beat 5
  input  logic [63:0]  port_arrival,
  input  logic         port_stale,

  // verdict of the duplicate drop
  input  logic         verdict_valid,
  input  logic         verdict_forward,

  input  logic         out_ready_seen,
  input  logic         test_active,

  // message stream
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_first,
  output logic [15:0]  out_beat,
  output logic [63:0]  out_arrival,
  output logic         out_stale,

  // forwarded message for the log
  output logic         entry_write,
  output logic [95:0]  entry_beats,
  output logic [31:0]  entry_arrival,

  // counter events
  output logic         message_accepted,
  output logic         message_dropped,
  output logic         busy
);

  // The top registers in_ready once and reads the header in the next cycle, and the header
  // then passes the FIFO pin register and the input register: four cycles from in_ready to
  // the header here.
  localparam int         HEADER_SPACING_CYCLES  = 8;
  localparam int         READY_TO_HEADER_CYCLES = 4;
  localparam logic [2:0] SLOT_START             = 3'(HEADER_SPACING_CYCLES - 1);
  localparam logic [2:0] READY_BLOCK_ABOVE      = 3'(READY_TO_HEADER_CYCLES + 1);

  // ==========================================================================
  // Header slot and in_ready
  // ==========================================================================
  logic       header;
  logic [2:0] slot_count;
  logic       slot_blocks_ready;
  logic       assembly_idle;
  logic       output_full;
  logic       output_started;
  logic       room_for_next;

  assign header = beat_valid & beat_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 3'd0;
    end else if (header) begin
      slot_count <= SLOT_START;
    end else if (slot_count != 3'd0) begin
      slot_count <= slot_count - 3'd1;
    end
  end

  assign slot_blocks_ready = header | (slot_count > READY_BLOCK_ABOVE);

  // The next message may overwrite the assembly only once the output buffer is sure to take it.
  assign room_for_next = !output_full | output_started | assembly_idle;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_ready_seen & !test_active & !slot_blocks_ready & room_for_next;
    end
  end

  // ==========================================================================
  // Assembly
  // ==========================================================================
  logic       collecting;
  logic [2:0] beat_index;
  logic       continuation;
  logic       completing;
  logic       forward;
  logic       assembly_waiting;
  logic       transfer;
  logic [5:0] beat_load;

  assign continuation = beat_valid & !beat_first & collecting;
  assign completing   = continuation & (beat_index == 3'd5);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      collecting <= 1'b0;
      beat_index <= 3'd0;
    end else if (header) begin
      collecting <= 1'b1;
      beat_index <= 3'd1;
    end else if (continuation) begin
      collecting <= !completing;
      beat_index <= beat_index + 3'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward <= 1'b0;
    end else if (header) begin
      forward <= 1'b0;
    end else if (verdict_valid) begin
      forward <= verdict_forward;
    end
  end

  // The assertions hold from the first reset on, not on power-up contents.
  // Only assertions read the flag, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      assembly_waiting <= 1'b0;
    end else begin
      if (completing) begin
        assembly_waiting <= forward;
      end else if (transfer) begin
        assembly_waiting <= 1'b0;
      end

      // a new message never overwrites one still waiting for the output buffer
      assert (!checks_armed || !(header && assembly_waiting && !transfer));
    end
  end

  assign assembly_idle = !collecting & !assembly_waiting;

  // one gated register per beat
  for (genvar k = 0; k < 6; k++) begin : g_assembly
    logic        beat_clock;
    logic [15:0] beat_register;

    if (k == 0) begin : g_header
      assign beat_load[k] = header;
    end else begin : g_body
      assign beat_load[k] = continuation & (beat_index == 3'(k));
    end

    clock_gate u_gate_beat (
      .clock       (clock),
      .enable      (beat_load[k]),
      .test_enable (scan_enable),
      .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_register <= beat;
    end

    assign entry_beats[16*k +: 16] = beat_register;
  end

  // Arrival is taken straight from the port in the cycle that beat 5 enters the input register.
  logic        arrival_load;
  logic        arrival_clock;
  logic [63:0] arrival;
  logic        stale;

  assign arrival_load = continuation & (beat_index == 3'd4);

  clock_gate u_gate_arrival (
    .clock       (clock),
    .enable      (arrival_load),
    .test_enable (scan_enable),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival <= port_arrival;
    stale   <= port_stale;
  end

  // ==========================================================================
  // Completion, log entry and counter events
  // ==========================================================================
  logic complete;
  logic complete_forward;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      complete         <= 1'b0;
      complete_forward <= 1'b0;
    end else begin
      complete         <= completing;
      complete_forward <= completing & forward;
    end
  end

  assign entry_write      = complete_forward;
  assign message_accepted = complete_forward;
  assign message_dropped  = complete & !complete_forward;

  assign entry_arrival = arrival[31:0];

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  logic [95:0] output_beats;
  logic [63:0] output_arrival;
  logic        output_stale;
  logic [2:0]  output_next;
  logic        output_done;
  logic        output_free;
  logic        send;
  logic        output_clock;

  assign output_started = (output_next != 3'd0);
  assign output_done    = output_full & (output_next == 3'd6);
  assign output_free    = !output_full | output_done;
  assign transfer       = assembly_waiting & output_free;

  clock_gate u_gate_output (
    .clock       (clock),
    .enable      (transfer),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_beats   <= entry_beats;
    output_arrival <= arrival;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_stale <= 1'b0;
    end else if (transfer) begin
      output_stale <= stale;
    end
  end

  assign send = output_full & (output_started ? (output_next != 3'd6) : out_ready_seen);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_full <= 1'b0;
      output_next <= 3'd0;
    end else if (transfer) begin
      output_full <= 1'b1;
      output_next <= 3'd0;
    end else if (output_done) begin
      output_full <= 1'b0;
      output_next <= 3'd0;
    end else if (send) begin
      output_next <= output_next + 3'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic [15:0] next_beat;
  logic        beat_out_clock;

  always_comb begin
    case (output_next)
      3'd0:    next_beat = output_beats[15:0];
      3'd1:    next_beat = output_beats[31:16];
      3'd2:    next_beat = output_beats[47:32];
      3'd3:    next_beat = output_beats[63:48];
      3'd4:    next_beat = output_beats[79:64];
      default: next_beat = output_beats[95:80];
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= send;
      out_first <= send & !output_started;
    end
  end

  clock_gate u_gate_beat_out (
    .clock       (clock),
    .enable      (send),
    .test_enable (scan_enable),
    .gated_clock (beat_out_clock)
  );

  always_ff @(posedge beat_out_clock) begin
    out_beat <= next_beat;
  end

  // Arrival and stale stay in the output buffer until beat 5 has left.
  assign out_arrival = output_arrival;
  assign out_stale   = output_stale;

  assign busy = beat_valid | (slot_count != 3'd0) | collecting | assembly_waiting | output_full;

endmodule
