{
  "top": "fit_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/integer_sqrt.sv",
    "rtl/divider.sv",
    "rtl/tangent_secant_table.sv",
    "rtl/tangent_unit.sv",
    "rtl/window_station.sv",
    "rtl/pair_sequencer.sv",
    "rtl/context_queue.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_state_table.sv",
    "rtl/fit_reciprocal_table.sv",
    "rtl/line_fit.sv",
    "rtl/result_station.sv",
    "rtl/fit_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fit_engine_tb",
    "files": [
      "tb/fit_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+case=random",
      "+case=edges",
      "+test=passthrough +seed=2",
      "+test=reset +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/segment_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fit_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
