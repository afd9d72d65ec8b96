{
  "top": "dpd_branch",
  "files": [
    "rtl/common/dpd_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/branch/dpd_delay.sv",
    "rtl/branch/dpd_flag_delay.sv",
    "rtl/branch/dpd_config.sv",
    "rtl/branch/dpd_square.sv",
    "rtl/branch/dpd_gain_table.sv",
    "rtl/branch/dpd_shaping.sv",
    "rtl/branch/dpd_index.sv",
    "rtl/branch/dpd_table_bank.sv",
    "rtl/branch/dpd_tables.sv",
    "rtl/branch/dpd_lerp.sv",
    "rtl/branch/dpd_interpolation.sv",
    "rtl/branch/dpd_round.sv",
    "rtl/branch/dpd_tap.sv",
    "rtl/branch/dpd_lane.sv",
    "rtl/branch/dpd_link.sv",
    "rtl/branch/dpd_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/common/revision_ties.sv",
      "rtl/models/TIEHIx1_ASAP7_75t_R.sv",
      "rtl/models/TIELOx1_ASAP7_75t_R.sv",
      "rtl/top/dpd_sync_bus.sv",
      "rtl/top/dpd_input_stage.sv",
      "rtl/top/dpd_obs_writer.sv",
      "rtl/top/dpd_obs_reader.sv",
      "rtl/top/dpd_obs_receiver.sv",
      "rtl/top/dpd_capture_memory.sv",
      "rtl/top/dpd_capture.sv",
      "rtl/top/dpd_correlation_memory.sv",
      "rtl/top/dpd_correlation_accumulator.sv",
      "rtl/top/dpd_correlator.sv",
      "rtl/top/dpd_ahb_slave.sv",
      "rtl/top/dpd_control.sv",
      "rtl/top/dpd_top.sv",
      "tb/dpd_ref_pkg.sv",
      "tb/ahb_master.sv",
      "tb/obs_driver.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=commit",
      "+test=capture_corr",
      "+test=fb_offset",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=fb_reset",
      "+test=busy_irq +hclk_ns=4.0125",
      "+test=gaps",
      "+test=clip",
      "+test=clear_done"
    ],
    "defines": [
      "DPD_TAPS=2"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dpd_branch.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "defines": [
    "DPD_TAPS=2"
  ]
}
