// ============================================================================
// stamping.sv: time correction, restamped copies and probe merge
// ============================================================================

module stamping (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // message stream from forwarding, registered at the boundary
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_beat,
  input  logic [63:0] in_arrival,
  input  logic        in_stale,
  output logic        in_ready,

  // message stream to the TX FIFO side
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_beat,
  input  logic        out_ready,

  // configuration
  input  logic [15:0] time_destinations,
  input  logic [7:0]  probe_channel,
  input  logic [39:0] nominal_increment,

  // grandmaster
  input  logic        gm_valid,
  input  logic [3:0]  gm_link,

  // delay of the source link
  output logic        lookup_request,
  output logic [3:0]  lookup_link,
  input  logic        lookup_done,
  input  logic [32:0] lookup_delay,

  // announces to gm_select
  output logic        announce_valid,
  output logic [31:0] announce_identity,
  output logic [7:0]  announce_accuracy,
  output logic [7:0]  announce_class,
  output logic [7:0]  announce_priority,
  output logic [3:0]  announce_link,

  // round-trip samples to link_delay
  output logic        sample_valid,
  output logic [3:0]  sample_link,
  output logic [31:0] sample_round_trip,
  output logic        sample_discard,

  // offset samples to the servo
  output logic        offset_valid,
  output logic [63:0] offset,
  output logic        stale_drop,

  // time
  input  logic [63:0] time_ns,
  input  logic [31:0] time_fraction,

  // own probes
  input  logic        probe_request,
  input  logic [3:0]  probe_link,
  input  logic [10:0] probe_sequence,
  output logic        probe_taken
);

  localparam logic [7:0] TYPE_TIME           = 8'h01;
  localparam logic [7:0] TYPE_ANNOUNCE       = 8'h02;
  localparam logic [7:0] TYPE_PROBE          = 8'h03;
  localparam logic [7:0] TYPE_PROBE_RESPONSE = 8'h04;

  localparam int QUEUE_DEPTH           = 3;
  localparam int STAMP_TO_WRITE_CYCLES = 2;

  typedef struct packed {
    logic        is_time;
    logic [15:0] beat0;
    logic [15:0] beat1;
    logic [63:0] value;
  } record_t;

  // ==========================================================================
  // Message assembly
  // ==========================================================================

  logic        assembling;
  logic [2:0]  beat_count;
  logic        message_start;
  logic        message_beat;
  logic        message_abandon;
  logic        message_complete;
  logic [15:0] beat0;
  logic [15:0] beat1;
  logic [63:0] payload;
  logic [63:0] arrival;
  logic        stale;

  assign message_start    = in_valid & in_first;
  assign message_beat     = in_valid & ~in_first & assembling;
  assign message_abandon  = message_start & assembling;
  assign message_complete = message_beat & (beat_count == 3'd5);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      assembling <= 1'b0;
      beat_count <= '0;
      stale      <= 1'b0;
    end else begin
      if (message_start) begin
        assembling <= 1'b1;
        beat_count <= 3'd1;
      end else if (message_beat) begin
        assembling <= (beat_count != 3'd5);
        beat_count <= beat_count + 3'd1;
      end
      if (message_complete) begin
        stale <= in_stale;
      end
    end
  end

  timekeeping_gated_register #(.WIDTH(16)) u_beat0 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (message_start),
    .data_in     (in_beat),
    .data_out    (beat0)
  );

  timekeeping_gated_register #(.WIDTH(16)) u_beat1 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (message_beat && (beat_count == 3'd1)),
    .data_in     (in_beat),
    .data_out    (beat1)
  );

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_payload
    timekeeping_gated_register #(.WIDTH(16)) u_chunk (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (message_beat && (beat_count == 3'(chunk + 2))),
      .data_in     (in_beat),
      .data_out    (payload[16 * chunk +: 16])
    );
  end

  timekeeping_gated_register #(.WIDTH(64)) u_arrival (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (message_complete),
    .data_in     (in_arrival),
    .data_out    (arrival)
  );

  // ==========================================================================
  // Delay of the source link, asked for at beat 1 of a TIME message
  // ==========================================================================

  logic [32:0] message_delay;

  assign lookup_request = message_beat && (beat_count == 3'd1) && (beat0[7:0] == TYPE_TIME);
  assign lookup_link    = in_beat[15:12];

  timekeeping_gated_register #(.WIDTH(33)) u_message_delay (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (lookup_done),
    .data_in     (lookup_delay),
    .data_out    (message_delay)
  );

  // ==========================================================================
  // First correction cycle, sums by halves
  // ==========================================================================

  // The next message overwrites beat 0 at the end of the first cycle and the
  // first payload chunk two cycles later, so both correction cycles read the
  // assembly registers directly. A TIME message needs origin plus delay less
  // arrival, taken as one carry-save sum whose 32-bit halves are added in the
  // first cycle and joined by the carry in the second. A probe response needs
  // arrival less departure modulo 2^48 first.
  logic        first_valid;
  logic        first_is_time;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= message_complete;
    end
  end

  assign first_is_time = (beat0[7:0] == TYPE_TIME);

  // origin plus delay less arrival, as sum and carry vectors
  logic [63:0] delay_wide;
  logic [63:0] offset_sum_vector;
  logic [63:0] offset_carry_vector;
  logic [62:0] offset_majority;

  assign delay_wide          = {{31{message_delay[32]}}, message_delay};
  assign offset_sum_vector   = payload ^ delay_wide ^ ~arrival;
  assign offset_majority     = (payload[62:0] & delay_wide[62:0]) | (payload[62:0] & ~arrival[62:0])
                             | (delay_wide[62:0] & ~arrival[62:0]);
  assign offset_carry_vector = {offset_majority, 1'b1};

  logic [31:0] offset_low_sum;
  logic        offset_low_carry;
  logic [31:0] offset_high_sum;
  logic        unused_offset_high_carry;
  logic [47:0] round_trip_raw;
  logic        unused_round_trip_carry;
  logic [64:0] first_sum;

  timekeeping_adder #(.WIDTH(32)) u_offset_low_adder (
    .left      (offset_sum_vector[31:0]),
    .right     (offset_carry_vector[31:0]),
    .carry_in  (1'b0),
    .sum       (offset_low_sum),
    .carry_out (offset_low_carry)
  );

  // upper half without the carry from the lower half
  timekeeping_adder #(.WIDTH(32)) u_offset_high_adder (
    .left      (offset_sum_vector[63:32]),
    .right     (offset_carry_vector[63:32]),
    .carry_in  (1'b0),
    .sum       (offset_high_sum),
    .carry_out (unused_offset_high_carry)
  );

  timekeeping_adder #(.WIDTH(48)) u_round_trip_adder (
    .left      (arrival[47:0]),
    .right     (~payload[47:0]),
    .carry_in  (1'b1),
    .sum       (round_trip_raw),
    .carry_out (unused_round_trip_carry)
  );

  assign first_sum = first_is_time ? {offset_high_sum, offset_low_carry, offset_low_sum}
                                   : {17'b0, round_trip_raw};

  logic        second_valid;
  logic [7:0]  second_type;
  logic [15:0] second_beat0;
  logic [15:0] second_beat1;
  logic [64:0] second_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  timekeeping_gated_register #(.WIDTH(97)) u_second (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (first_valid),
    .data_in     ({beat0, beat1, first_sum}),
    .data_out    ({second_beat0, second_beat1, second_sum})
  );

  assign second_type = second_beat0[7:0];

  // announce fields
  assign announce_valid    = first_valid && (beat0[7:0] == TYPE_ANNOUNCE);
  assign announce_identity = payload[31:0];
  assign announce_accuracy = payload[39:32];
  assign announce_class    = payload[47:40];
  assign announce_priority = payload[55:48];
  assign announce_link     = beat1[15:12];

  // ==========================================================================
  // Second correction cycle, carry into the upper half or less turnaround
  // ==========================================================================

  logic        second_is_time;
  logic        second_is_response;
  logic [31:0] offset_high;
  logic        unused_offset_carry;
  logic [63:0] offset_raw;
  logic [48:0] round_trip_signed;
  logic        unused_turnaround_carry;
  logic        record_write;
  logic        record_drop;
  record_t     record_in;

  assign second_is_time     = (second_type == TYPE_TIME);
  assign second_is_response = (second_type == TYPE_PROBE_RESPONSE);

  timekeeping_adder #(.WIDTH(32)) u_offset_carry_adder (
    .left      (second_sum[64:33]),
    .right     (32'b0),
    .carry_in  (second_sum[32]),
    .sum       (offset_high),
    .carry_out (unused_offset_carry)
  );

  timekeeping_adder #(.WIDTH(49)) u_turnaround_adder (
    .left      ({1'b0, second_sum[47:0]}),
    .right     (~{33'b0, payload[63:48]}),
    .carry_in  (1'b1),
    .sum       (round_trip_signed),
    .carry_out (unused_turnaround_carry)
  );

  assign offset_raw = {offset_high, second_sum[31:0]};

  assign record_drop  = second_valid && (second_is_response || (second_is_time && stale));
  assign record_write = second_valid && !record_drop;

  assign record_in.is_time = second_is_time;
  assign record_in.beat0   = second_beat0;
  assign record_in.beat1   = second_beat1;
  assign record_in.value   = second_is_time ? offset_raw : payload;

  // third cycle: samples and events leave from registers
  logic        third_time;
  logic        third_response;
  logic        third_stale;
  logic [3:0]  third_link;
  logic [63:0] third_result;
  logic        round_trip_fits;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      third_time     <= 1'b0;
      third_response <= 1'b0;
      third_stale    <= 1'b0;
      third_link     <= '0;
    end else begin
      third_time     <= second_valid && second_is_time;
      third_response <= second_valid && second_is_response;
      third_stale    <= stale;
      third_link     <= second_beat1[15:12];
    end
  end

  timekeeping_gated_register #(.WIDTH(64)) u_third_result (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (second_valid && (second_is_time || second_is_response)),
    .data_in     (second_is_time ? offset_raw : {15'b0, round_trip_signed}),
    .data_out    (third_result)
  );

  assign round_trip_fits = (third_result[63:32] == 32'd0);

  assign offset_valid      = third_time && !third_stale && gm_valid && (third_link == gm_link);
  assign offset            = third_result;
  assign stale_drop        = third_time && third_stale;
  assign sample_valid      = third_response && round_trip_fits;
  assign sample_discard    = third_response && !round_trip_fits;
  assign sample_link       = third_link;
  assign sample_round_trip = third_result[31:0];

  // ==========================================================================
  // Message queue
  // ==========================================================================

  record_t          slot [QUEUE_DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic [2:0]       reserved;
  logic [2:0]       reserved_next;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_slot
    timekeeping_gated_register #(.WIDTH($bits(record_t))) u_slot (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (record_write && (write_pointer == 2'(index))),
      .data_in     (record_in),
      .data_out    (slot[index])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (record_write) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + 2'(record_write) - 2'(queue_pop);
    end
  end

  // A message holds its place from its first beat until it leaves the queue,
  // is dropped or is abandoned. Ready needs room for two more whole messages.
  assign reserved_next = reserved + 3'(message_start)
                       - 3'(message_abandon) - 3'(record_drop) - 3'(queue_pop);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
      in_ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      in_ready <= (reserved_next <= 3'(QUEUE_DEPTH - 2));
    end
  end

  // ==========================================================================
  // Working record
  // ==========================================================================

  record_t     work;
  logic        work_valid;
  logic [15:0] work_destinations;
  logic        sending;
  logic [2:0]  send_beat;
  logic        send_probe;
  logic        send_start;
  logic        start_probe;
  logic        start_copy;
  logic        start_forward;
  logic        copy_last;
  logic [3:0]  copy_link;
  logic [15:0] copy_bit;

  // The queue is read into the working record while the last beat of the
  // previous message is loaded, so back-to-back messages leave no gap.
  assign queue_pop = !work_valid && (queue_count != 2'd0)
                  && (!sending || send_probe || (send_beat == 3'd5));

  timekeeping_gated_register #(.WIDTH($bits(record_t))) u_work (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (queue_pop),
    .data_in     (slot[read_pointer]),
    .data_out    (work)
  );

  always_comb begin
    copy_link = '0;
    for (int link = 15; link >= 0; link--) begin
      if (work_destinations[link]) begin
        copy_link = 4'(link);
      end
    end
  end

  assign copy_bit  = 16'd1 << copy_link;
  assign copy_last = ((work_destinations & ~copy_bit) == 16'd0);

  assign send_start    = !sending && out_ready;
  assign start_probe   = send_start && probe_request;
  assign start_copy    = send_start && !probe_request && work_valid && work.is_time
                      && (work_destinations != 16'd0);
  assign start_forward = send_start && !probe_request && work_valid && !work.is_time;

  assign probe_taken = start_probe;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      work_valid        <= 1'b0;
      work_destinations <= '0;
    end else if (queue_pop) begin
      work_valid        <= 1'b1;
      work_destinations <= slot[read_pointer].is_time ? time_destinations : 16'd0;
    end else if (start_forward || (start_copy && copy_last)) begin
      work_valid        <= 1'b0;
      work_destinations <= '0;
    end else if (start_copy) begin
      work_destinations <= work_destinations & ~copy_bit;
    end else if (work_valid && work.is_time && (work_destinations == 16'd0)) begin
      work_valid        <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  logic [15:0] send_beat1;
  logic        send_stamped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sending      <= 1'b0;
      send_beat    <= '0;
      send_probe   <= 1'b0;
      send_stamped <= 1'b0;
      send_beat1   <= '0;
    end else if (start_probe || start_copy || start_forward) begin
      sending      <= 1'b1;
      send_beat    <= 3'd1;
      send_probe   <= start_probe;
      send_stamped <= start_probe | start_copy;
      send_beat1   <= start_probe ? {probe_link, 1'b0, probe_sequence}
                    : start_copy  ? {copy_link, work.beat1[11:0]}
                    : work.beat1;
    end else if (sending) begin
      sending      <= (send_beat != 3'd5);
      send_beat    <= send_beat + 3'd1;
    end
  end

  // Departure stamp: the time in the cycle beat 0 is at the output port, plus
  // the cycles until the TX FIFO write at the nominal increment. Beat 1 is
  // loaded in that cycle, and the offset enters the first payload chunk.
  // The stamp then shifts down a chunk a beat, and the value chunk of the
  // next beat is picked a cycle ahead, so no beat count selects a chunk in
  // the cycle of the add.
  logic [41:0] stamp_offset;
  logic        fraction_carry;
  logic [63:0] departure;
  logic        departure_load;
  logic        departure_shift;

  // The offset is kept in a local register, a cycle behind the increment
  // register, to keep the long route from the register bank off the adds.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stamp_offset <= '0;
    end else begin
      stamp_offset <= 42'(STAMP_TO_WRITE_CYCLES) * {2'b0, nominal_increment};
    end
  end

  assign departure_load  = sending && (send_beat == 3'd1);
  assign departure_shift = sending && (send_beat >= 3'd2) && (send_beat <= 3'd4);

  timekeeping_gated_register #(.WIDTH(65)) u_departure (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (departure_load | departure_shift),
    .data_in     (departure_load ? {time_fraction > ~stamp_offset[31:0], time_ns}
                                 : {fraction_carry, 16'b0, departure[63:16]}),
    .data_out    ({fraction_carry, departure})
  );

  logic [1:0]  next_chunk;
  logic [15:0] value_chunk;

  assign next_chunk = 2'(send_beat - 3'd1);

  timekeeping_gated_register #(.WIDTH(16)) u_value_chunk (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (sending && (send_beat <= 3'd4)),
    .data_in     (send_probe ? 16'd0 : work.value[16 * next_chunk +: 16]),
    .data_out    (value_chunk)
  );

  // payload, 16 bits a beat with the carry kept between beats
  logic        first_chunk;
  logic [15:0] departure_chunk;
  logic [15:0] offset_chunk;
  logic [1:0]  carry_in;
  logic [17:0] chunk_sum;
  logic [1:0]  chunk_carry;

  assign first_chunk     = (send_beat == 3'd2);
  assign departure_chunk = send_stamped ? departure[15:0] : 16'd0;
  assign offset_chunk    = (send_stamped && first_chunk) ? {6'b0, stamp_offset[41:32]} : 16'd0;
  assign carry_in        = first_chunk ? {1'b0, send_stamped & fraction_carry} : chunk_carry;
  assign chunk_sum       = {2'b0, value_chunk} + {2'b0, departure_chunk} + {2'b0, offset_chunk} + {16'b0, carry_in};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chunk_carry <= '0;
    end else begin
      chunk_carry <= chunk_sum[17:16];
    end
  end

  // output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_beat  <= '0;
    end else if (start_probe) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_beat  <= {probe_channel, TYPE_PROBE};
    end else if (start_copy || start_forward) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_beat  <= work.beat0;
    end else if (sending) begin
      out_valid <= 1'b1;
      out_first <= 1'b0;
      out_beat  <= (send_beat == 3'd1) ? send_beat1 : chunk_sum[15:0];
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_beat  <= '0;
    end
  end

endmodule
