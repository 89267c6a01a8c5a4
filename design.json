{
  "top": "ccalf",
  "files": [
    "rtl/ccalf_pkg.sv",
    "rtl/ccalf_sync.sv",
    "rtl/ccalf_reset_sync.sv",
    "rtl/ccalf_reset_tree.sv",
    "rtl/ccalf_clock_gate.sv",
    "rtl/ccalf_sram.sv",
    "rtl/ccalf_sample_in.sv",
    "rtl/ccalf_linebuf.sv",
    "rtl/ccalf_window.sv",
    "rtl/ccalf_lanes.sv",
    "rtl/ccalf_flush.sv",
    "rtl/ccalf_statbuf.sv",
    "rtl/ccalf_divider.sv",
    "rtl/ccalf_solver.sv",
    "rtl/ccalf_quant.sv",
    "rtl/ccalf_select.sv",
    "rtl/ccalf_decide.sv",
    "rtl/ccalf_result_out.sv",
    "rtl/ccalf_ahb.sv",
    "rtl/ccalf_cfg_sync.sv",
    "rtl/ccalf_refbus.sv",
    "rtl/ccalf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ccalf_tb",
    "files": [
      "tests/bench/ccalf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=14",
      "+test=config",
      "+test=backpressure",
      "+test=content",
      "+test=reset",
      "+test=ahb",
      "+test=framing",
      "+test=enable",
      "+test=smoke",
      "+test=tie",
      "+test=lambda"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccalf_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ccalf_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
