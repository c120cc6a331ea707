{
  "top": "rbn_core",
  "files": [
    "build/eco/src/rtl/rbn_sync.sv",
    "build/eco/src/rtl/rbn_reset_sync.sv",
    "build/eco/src/rtl/rbn_clock_gate.sv",
    "build/eco/src/rtl/rbn_skid_buffer.sv",
    "build/eco/src/rtl/rbn_delay.sv",
    "build/eco/src/rtl/rbn_sram_bank.sv",
    "build/eco/src/rtl/rbn_sib.sv",
    "build/eco/src/rtl/rbn_bank_tdr.sv",
    "build/eco/src/rtl/rbn_ijtag_core.sv",
    "build/eco/src/rtl/rbn_bist_engine.sv",
    "build/eco/src/rtl/rbn_core_regs.sv",
    "build/eco/src/rtl/rbn_writer.sv",
    "build/eco/src/rtl/rbn_window.sv",
    "build/eco/src/rtl/rbn_geometry.sv",
    "build/eco/src/rtl/rbn_scheduler.sv",
    "build/eco/src/rtl/rbn_bank_slice.sv",
    "build/eco/src/rtl/rbn_lane.sv",
    "build/eco/src/rtl/rbn_row_buffer.sv",
    "build/eco/src/rtl/rbn_packer.sv",
    "build/eco/src/rtl/rbn_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ijtag_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "triglav_rbn_tb",
    "files": [
      "build/eco/src/rtl/rbn_iso_and.sv",
      "build/eco/src/rtl/rbn_clamps.sv",
      "build/eco/src/rtl/rbn_ahb_slave.sv",
      "build/eco/src/rtl/rbn_reg_bridge.sv",
      "build/eco/src/rtl/rbn_stream_select.sv",
      "build/eco/src/rtl/rbn_power_seq.sv",
      "build/eco/src/rtl/rbn_shell_sib.sv",
      "build/eco/src/rtl/triglav_rbn.sv",
      "build/eco/src/tb/rbn_model_pkg.sv",
      "build/eco/src/tb/rbn_ahb_master.sv",
      "build/eco/src/tb/rbn_ijtag_driver.sv",
      "build/eco/src/tb/rbn_power_switch.sv",
      "build/eco/src/tb/triglav_rbn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=bypass",
      "+test=power",
      "+test=power_loss",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_ijtag",
      "+test=bridge",
      "+test=malformed",
      "+test=modes",
      "+test=bist"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/rbn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rbn_core/config.mk",
    "sdc": [
      "constraints/rbn_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
