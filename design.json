{
  "top": "vfe",
  "files": [
    "rtl/vfe_pkg.sv",
    "rtl/vfe_sync.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_sram_256x128.sv",
    "rtl/vfe_sram_256x64.sv",
    "rtl/vfe_rf_64x64.sv",
    "rtl/vfe_intake.sv",
    "rtl/vfe_classifier.sv",
    "rtl/vfe_shadow.sv",
    "rtl/vfe_doorbell.sv",
    "rtl/vfe_mailbox.sv",
    "rtl/vfe_tracker.sv",
    "rtl/vfe_completion.sv",
    "rtl/vfe_csr.sv",
    "rtl/vfe_ahb_slave.sv",
    "rtl/vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfe_tb",
    "files": [
      "tb/vfe_ref_model.sv",
      "tb/vfe_scoreboard.sv",
      "tb/vfe_tb_ctrl.sv",
      "tb/vfe_tb_env.sv",
      "tb/vfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=ahb_tables",
      "+test=registers",
      "+test=forwarding",
      "+test=ordering",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vfe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vfe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
