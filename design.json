{
  "top": "alnasl_dse",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "px_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "px_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alnasl_dse_tb",
    "files": [
      "tb/alnasl_dse_tb_pkg.sv",
      "tb/axis_checker.sv",
      "tb/alnasl_dse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,gate_timing,test_mode_entry +ring_period_ps=1000",
      "+test=seams,recipe +ring_period_ps=1000",
      "+test=blobs +ring_period_ps=1000",
      "+test=labels +ring_period_ps=1000",
      "+test=flush +ring_period_ps=1000",
      "+test=framing +ring_period_ps=1000",
      "+test=backpressure +seed=3 +ring_period_ps=1000",
      "+test=reset_sweep +seed=5",
      "+test=core_reset +seed=7",
      "+test=resets +seed=11",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/alnasl_dse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
