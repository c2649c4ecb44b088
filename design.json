{
  "top": "wmp",
  "files": [
    "rtl/wmp_sync.sv",
    "rtl/wmp_reset_sync.sv",
    "rtl/wmp_clock_gate.sv",
    "rtl/wmp_copy_reg.sv",
    "rtl/wmp_sram.sv",
    "rtl/wmp_pipe_multiplier.sv",
    "rtl/wmp_div_lut.sv",
    "rtl/wmp_coef.sv",
    "rtl/wmp_cmd.sv",
    "rtl/wmp_setup.sv",
    "rtl/wmp_seq.sv",
    "rtl/wmp_filter.sv",
    "rtl/wmp_refwin.sv",
    "rtl/wmp_align.sv",
    "rtl/wmp_phase.sv",
    "rtl/wmp_hlane.sv",
    "rtl/wmp_transpose.sv",
    "rtl/wmp_vlane.sv",
    "rtl/wmp_out.sv",
    "rtl/wmp_ring.sv",
    "rtl/wmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmp_tb",
    "files": [
      "build/bench/wmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=basic",
      "+test=compound",
      "+test=review,window_422",
      "+test=invalid,busy,rate",
      "+test=backpressure",
      "+test=late_fill",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring,translate",
      "+test=workload",
      "+test=reset_core_first,reset_ring_first,reset_sweep,clamps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wmp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}