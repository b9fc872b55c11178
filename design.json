{
  "top": "apatite_hiz",
  "files": [
    "rtl/hiz_pkg.sv",
    "rtl/hiz_bank.sv",
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_reset_sync.sv",
    "rtl/hiz_l2_pipe.sv",
    "rtl/hiz_input.sv",
    "rtl/hiz_bound.sv",
    "rtl/hiz_merge.sv",
    "rtl/hiz_write_buffer.sv",
    "rtl/hiz_lane.sv",
    "rtl/hiz_output.sv",
    "rtl/apatite_hiz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "fab_clk",
      "period_ns": 0.9523,
      "target_ns": 0.9523
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "apatite_hiz_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/apatite_hiz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=same_tile,guard,rate",
      "+test=bin_start",
      "+test=depth_func,writes_off,random_writes_off,fold_edges,fold_random",
      "+test=stride3,guard_banks,one_bank",
      "+test=rectangles,output_slots",
      "+test=random,random_guard +seed=1",
      "+test=random,random_guard +seed=2",
      "+test=raster_reset,reset_points",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=cases +case=tests/cases/directed,tests/cases/raster,tests/cases/random,tests/cases/banks,tests/cases/banks_stalls,tests/cases/writes_off,tests/cases/derivative"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hiz_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/apatite_hiz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
