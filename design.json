{
  "top": "makalu_l1d",
  "files": [
    "rtl/makalu_clock_gate.sv",
    "rtl/makalu_data_ram.sv",
    "rtl/makalu_tag_ram.sv",
    "rtl/makalu_fifo.sv",
    "rtl/makalu_counters.sv",
    "rtl/makalu_regs.sv",
    "rtl/makalu_slice.sv",
    "rtl/makalu_request_stage.sv",
    "rtl/makalu_tag_store.sv",
    "rtl/makalu_fill_control.sv",
    "rtl/makalu_scheduler.sv",
    "rtl/makalu_access_pipeline.sv",
    "rtl/makalu_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0832,
      "target_ns": 2.0832
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "makalu_l1d_tb",
    "files": [
      "tb/makalu_tb_pkg.sv",
      "tb/makalu_l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +ways_stress",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=enables",
      "+test=registers",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/makalu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/makalu_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance and Power Solutions for Caches Using 8T SRAM Cells"
    ]
  }
}
