// ============================================================================
// helsingor_fault_tb.sv: chip testbench with stuck memory read data
// ============================================================================

`timescale 1ns/1ps

// The forces reach into the macro models by hierarchical path, which the sign-off bench must
// not do, so this top is built on its own (make check-mbist-faults).
module helsingor_fault_tb;

  helsingor_tb testbench ();

  // ==========================================================================
  // Faults, one per memory
  // ==========================================================================

  localparam int STUCK_BIT   [0:6] = '{5, 26, 63, 0, 37, 12, 31};
  localparam bit STUCK_VALUE [0:6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam string PIN      [0:6] = '{"B_DOUT", "A_DOUT", "A_DOUT", "A_DOUT", "A_DOUT", "A_DOUT",
                                       "A_DOUT"};

  // +fault_misplace puts every fault into the next memory, a bad input that the run must reject
  bit misplace;
  initial misplace = $test$plusargs("fault_misplace");

  always @(testbench.fault_request) begin
    int request;
    int target;

    release testbench.dut.u_rx_fifo_ram.u_macro.B_DOUT[STUCK_BIT[0]];
    release testbench.dut.u_tx_fifo_ram.u_macro.A_DOUT[STUCK_BIT[1]];
    release testbench.dut.u_forwarding.u_dedup.u_window_ram_nominal.u_macro.A_DOUT[STUCK_BIT[2]];
    release testbench.dut.u_forwarding.u_dedup.u_window_ram_redundant.u_macro.A_DOUT[STUCK_BIT[3]];
    release testbench.dut.u_forwarding.u_message_log.u_log_ram_low.u_macro.A_DOUT[STUCK_BIT[4]];
    release testbench.dut.u_forwarding.u_message_log.u_log_ram_high.u_macro.A_DOUT[STUCK_BIT[5]];
    release testbench.dut.u_timekeeping.u_link_delay.u_delay_ram.u_macro.A_DOUT[STUCK_BIT[6]];

    request = testbench.fault_request;
    target = (misplace && request >= 0) ? (request + 1) % 7 : request;
    case (target)
      0: force testbench.dut.u_rx_fifo_ram.u_macro.B_DOUT[STUCK_BIT[0]] = STUCK_VALUE[0];
      1: force testbench.dut.u_tx_fifo_ram.u_macro.A_DOUT[STUCK_BIT[1]] = STUCK_VALUE[1];
      2: force testbench.dut.u_forwarding.u_dedup.u_window_ram_nominal.u_macro.A_DOUT[STUCK_BIT[2]] =
             STUCK_VALUE[2];
      3: force testbench.dut.u_forwarding.u_dedup.u_window_ram_redundant.u_macro.A_DOUT[STUCK_BIT[3]] =
             STUCK_VALUE[3];
      4: force testbench.dut.u_forwarding.u_message_log.u_log_ram_low.u_macro.A_DOUT[STUCK_BIT[4]] =
             STUCK_VALUE[4];
      5: force testbench.dut.u_forwarding.u_message_log.u_log_ram_high.u_macro.A_DOUT[STUCK_BIT[5]] =
             STUCK_VALUE[5];
      6: force testbench.dut.u_timekeeping.u_link_delay.u_delay_ram.u_macro.A_DOUT[STUCK_BIT[6]] =
             STUCK_VALUE[6];
      default: ;
    endcase

    // reported as asked, so a misplaced fault shows only in the fail bits
    if (request >= 0) begin
      testbench.fault_pin   = PIN[request];
      testbench.fault_bit   = STUCK_BIT[request];
      testbench.fault_value = STUCK_VALUE[request];
    end
    testbench.fault_planted = request;
  end

endmodule
