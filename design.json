{
  "top": "dfe",
  "files": [
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram.sv",
    "rtl/dfe_lane_mem.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_lanes.sv",
    "rtl/dfe_input.sv",
    "rtl/dfe_stall.sv",
    "rtl/dfe_feedback_update.sv",
    "rtl/dfe_feedback.sv",
    "rtl/dfe_slicer_axis.sv",
    "rtl/dfe_slicer.sv",
    "rtl/dfe_error.sv",
    "rtl/dfe_quantizer_axis.sv",
    "rtl/dfe_quantizer.sv",
    "rtl/dfe_output.sv",
    "rtl/dfe_regfile.sv",
    "rtl/dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=stalls",
      "+test=orders",
      "+test=blind_dd",
      "+test=freeze_step",
      "+test=regs",
      "+test=core_reset",
      "+test=cfg_reset +then=power_up",
      "+test=overflow",
      "+test=fullscale",
      "+test=races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dfe/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msym_s",
    "claimed": 17.1875
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
