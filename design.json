{
  "top": "triglav_rbn",
  "files": [
    "rtl/rbn_sync.sv",
    "rtl/rbn_reset_sync.sv",
    "rtl/rbn_clock_gate.sv",
    "rtl/rbn_skid_buffer.sv",
    "rtl/rbn_delay.sv",
    "rtl/rbn_sram_bank.sv",
    "rtl/rbn_sib.sv",
    "rtl/rbn_bank_tdr.sv",
    "rtl/rbn_ijtag_core.sv",
    "rtl/rbn_bist_engine.sv",
    "rtl/rbn_core_regs.sv",
    "rtl/rbn_writer.sv",
    "rtl/rbn_window.sv",
    "rtl/rbn_geometry.sv",
    "rtl/rbn_scheduler.sv",
    "rtl/rbn_bank_slice.sv",
    "rtl/rbn_lane.sv",
    "rtl/rbn_row_buffer.sv",
    "rtl/rbn_packer.sv",
    "rtl/rbn_core.sv",
    "rtl/rbn_iso_and.sv",
    "rtl/rbn_clamps.sv",
    "rtl/rbn_ahb_slave.sv",
    "rtl/rbn_reg_bridge.sv",
    "rtl/rbn_stream_select.sv",
    "rtl/rbn_power_seq.sv",
    "rtl/rbn_shell_sib.sv",
    "rtl/triglav_rbn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ijtag_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "triglav_rbn_tb",
    "files": [
      "tb/rbn_model_pkg.sv",
      "tb/rbn_ahb_master.sv",
      "tb/rbn_ijtag_driver.sv",
      "tb/rbn_power_switch.sv",
      "tb/triglav_rbn_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rbn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "rbn_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/triglav_rbn/config.mk",
    "sdc": [
      "constraints/triglav_rbn.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}