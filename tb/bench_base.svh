// ============================================================================
// bench_base.svh: run control, random numbers, message fields
// ============================================================================

  // ==========================================================================
  // Run control
  // ==========================================================================

  static function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  static function automatic void note(input string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  static function automatic void error(input string text);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%s (at %s)", text, now_text());
    if (error_count <= 100)
      $display("ERROR [%s] %s", now_text(), text);
    if (error_count == 100 && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  static task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, so a seed gives the same run on every simulator
  static function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  static function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================

  static function automatic logic [15:0] crc16(input message_t beats);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 6; i++)
      for (int b = 15; b >= 0; b--) begin
        feedback = crc[15] ^ beats[i][b];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    return crc;
  endfunction

  static function automatic message_t make_message(input logic [7:0] channel, input logic [7:0] kind,
                                            input logic [3:0] link, input logic plane,
                                            input logic [10:0] sequence_number,
                                            input logic [63:0] payload);
    message_t m;
    m[0] = {channel, kind};
    m[1] = {link, plane, sequence_number};
    m[2] = payload[15:0];
    m[3] = payload[31:16];
    m[4] = payload[47:32];
    m[5] = payload[63:48];
    return m;
  endfunction

  static function automatic logic [7:0]  message_channel(input message_t m); return m[0][15:8];  endfunction

  static function automatic logic [7:0]  message_type(input message_t m);    return m[0][7:0];   endfunction

  static function automatic logic [3:0]  message_link(input message_t m);    return m[1][15:12]; endfunction

  static function automatic logic        message_plane(input message_t m);   return m[1][11];    endfunction

  static function automatic logic [10:0] message_sequence(input message_t m); return m[1][10:0]; endfunction

  static function automatic logic [63:0] message_payload(input message_t m);
    return {m[5], m[4], m[3], m[2]};
  endfunction

  static function automatic message_t with_payload(input message_t m, input logic [63:0] payload);
    message_t r;
    r = m;
    r[2] = payload[15:0];
    r[3] = payload[31:16];
    r[4] = payload[47:32];
    r[5] = payload[63:48];
    return r;
  endfunction

  static function automatic string message_text(input message_t m);
    return $sformatf("%04h %04h %04h %04h %04h %04h (ch %02h type %02h link %0d plane %0d seq %0d)",
                     m[0], m[1], m[2], m[3], m[4], m[5], message_channel(m), message_type(m),
                     message_link(m), message_plane(m), message_sequence(m));
  endfunction

  // the worked example of the message format
  static task automatic check_crc_example();
    message_t m;
    m = '0;
    m[0] = 16'h0501;
    m[1] = 16'h1005;
    if (crc16(m) != 16'hB14B)
      error($sformatf("bench CRC gives %04h for the worked example, expected B14B", crc16(m)));
  endtask
