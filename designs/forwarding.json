{
  "top": "forwarding",
  "files": [
    "rtl/common/bist_collar.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/forwarding/dedup.sv",
    "rtl/forwarding/forwarding.sv",
    "rtl/forwarding/forwarding_registers.sv",
    "rtl/forwarding/message_buffer.sv",
    "rtl/forwarding/message_log.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "helsingor_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_stage.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/sram_1p_256x32.sv",
      "rtl/common/sram_2p_256x32.sv",
      "rtl/common/synchronizer.sv",
      "rtl/timekeeping/gm_select.sv",
      "rtl/timekeeping/link_delay.sv",
      "rtl/timekeeping/pps_generator.sv",
      "rtl/timekeeping/probe_scheduler.sv",
      "rtl/timekeeping/servo.sv",
      "rtl/timekeeping/servo_multiplier.sv",
      "rtl/timekeeping/stamping.sv",
      "rtl/timekeeping/time_accumulator.sv",
      "rtl/timekeeping/timekeeping.sv",
      "rtl/timekeeping/timekeeping_adder.sv",
      "rtl/timekeeping/timekeeping_gated_register.sv",
      "rtl/timekeeping/timekeeping_registers.sv",
      "rtl/top/clock_mux_glitch_free.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/crc16_beat.sv",
      "rtl/top/gray_to_binary.sv",
      "rtl/top/helsingor.sv",
      "rtl/top/link_rx.sv",
      "rtl/top/link_tx.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/register_bank.sv",
      "rtl/top/rx_fifo_control.sv",
      "rtl/top/spi_slave.sv",
      "rtl/top/tx_fifo_control.sv",
      "tb/helsingor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=framing",
      "+test=overrun",
      "+test=backlog",
      "+test=phase +seed=1",
      "+test=phase +seed=2",
      "+test=dedup",
      "+test=time",
      "+test=mbist"
    ],
    "instance": "dut.u_forwarding"
  },
  "spec": "doc/interface.rst",
  "model": "model/helsingor_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/forwarding/config.mk",
    "sdc": [
      "constraints/forwarding.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
