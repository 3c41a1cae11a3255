// ============================================================================
// bench_time.svh: chip time model
// ============================================================================

  // ==========================================================================
  // Chip time model
  // ==========================================================================

  static function automatic real increment_ns();
    return real'(nominal_increment) / 4294967296.0;
  endfunction

  // chip nanoseconds per simulated nanosecond at the nominal increment
  static function automatic real chip_rate();
    return increment_ns() / core_period;
  endfunction

  // model value after the last clk_core edge at or before time t
  static function automatic logic [95:0] rel_at(input real t);
    int index;
    for (int k = 0; k < 2048; k++) begin
      index = (ring_head - k + 2048) % 2048;
      if (ring_time[index] <= t + 0.0005)
        return ring_rel[index];
    end
    if (ring_time[(ring_head + 1) % 2048] >= 0.0)
      error($sformatf("bench: chip time looked up %0.0f ns back", $realtime - t));
    return ring_rel[(ring_head + 1) % 2048];
  endfunction

  static function automatic real units_to_ns(input logic [95:0] units);
    logic signed [95:0] value;
    logic signed [63:0] scaled;
    value  = units;
    scaled = 64'(value >>> 16);
    return real'(scaled) / 65536.0;
  endfunction

  static function automatic logic [95:0] ns_to_units(input real ns);
    logic signed [63:0] scaled;
    logic signed [95:0] value;
    scaled = 64'(longint'(ns * 65536.0));
    value  = 96'(scaled);
    return value <<< 16;
  endfunction

  static function automatic real rel_difference_ns(input logic [95:0] later, input logic [95:0] earlier);
    return units_to_ns(later - earlier);
  endfunction

  // best estimate of the chip's time for a model value
  static function automatic real chip_ns(input logic [95:0] rel);
    return units_to_ns(rel + calibration);
  endfunction

  static function automatic real chip_ns_at(input real t);
    return chip_ns(rel_at(t));
  endfunction

  // a correction that the chip applied before the model learnt of it
  static function automatic void model_shift_ns(input real ns);
    model_rel = model_rel + ns_to_units(ns);
  endfunction

  // the grandmaster of the bench runs at the nominal rate from a set point
  static function automatic real gm_time_at(input real t);
    return gm_base_ns + (t - gm_base_t) * chip_rate();
  endfunction
