// ============================================================================
// probe_scheduler.sv: probe interval and round-robin link choice
// ============================================================================

module probe_scheduler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        tick,
  input  logic [15:0] probe_enable,
  input  logic [15:0] probe_interval,

  output logic        probe_request,
  output logic [3:0]  probe_link,
  output logic [10:0] probe_sequence,
  input  logic        probe_taken
);

  // interval
  logic [15:0] interval_count;
  logic        interval_done;

  assign interval_done = tick && ({1'b0, interval_count} + 17'd1 >= {1'b0, probe_interval});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interval_count <= '0;
    end else if (interval_done) begin
      interval_count <= '0;
    end else if (tick) begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // next enabled link above the last one, else the lowest enabled
  logic [15:0] above_last;
  logic [15:0] candidates_above;
  logic [3:0]  lowest_above;
  logic [3:0]  lowest_enabled;
  logic [3:0]  next_link;

  assign above_last       = ~((16'd2 << probe_link) - 16'd1);
  assign candidates_above = probe_enable & above_last;

  always_comb begin
    lowest_above   = '0;
    lowest_enabled = '0;
    for (int link = 15; link >= 0; link--) begin
      if (candidates_above[link]) begin
        lowest_above = 4'(link);
      end
      if (probe_enable[link]) begin
        lowest_enabled = 4'(link);
      end
    end
  end

  assign next_link = (candidates_above != 16'd0) ? lowest_above : lowest_enabled;

  // An interval that ends while a probe still waits for the output adds none.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      probe_request  <= 1'b0;
      probe_link     <= 4'd15;
      probe_sequence <= '0;
    end else if (probe_taken) begin
      probe_request  <= 1'b0;
      probe_sequence <= probe_sequence + 11'd1;
    end else if (interval_done && !probe_request && (probe_enable != 16'd0)) begin
      probe_request  <= 1'b1;
      probe_link     <= next_link;
    end
  end

endmodule
