{
  "top": "segment_finder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/rt_table.sv",
    "rtl/histogram_bank.sv",
    "rtl/stop_control.sv",
    "rtl/hit_input.sv",
    "rtl/window_builder.sv",
    "rtl/window_queue.sv",
    "rtl/dispatcher.sv",
    "rtl/vote_unit.sv",
    "rtl/collector.sv",
    "rtl/ahb_slave.sv",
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
    "rtl/fit_engine.sv",
    "rtl/segment_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "segment_finder_tb",
    "files": [
      "tb/segment_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=stream +case=rate +seed=2",
      "+test=stream +case=random_1 +seed=3",
      "+test=stream +case=random_2 +seed=4",
      "+test=stream +case=wrap +seed=5",
      "+test=stream +case=samebin +seed=6",
      "+test=stream +case=overflow +seed=7",
      "+test=ahb +case=random_2 +seed=8",
      "+test=resets +seed=9",
      "+test=restart +case=restart +seed=11",
      "+test=drops +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/segment_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "fit_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/segment_finder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_window",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
