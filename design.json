{
  "top": "quarto_ans",
  "files": [
    "rtl/ans_encoder.sv",
    "rtl/async_fifo.sv",
    "rtl/chist_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_engine.sv",
    "rtl/cost_lane.sv",
    "rtl/hist_lane.sv",
    "rtl/out_drain.sv",
    "rtl/quarto_ans.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/table_build.sv",
    "rtl/table_divider.sv",
    "rtl/tok_intake.sv",
    "rtl/token_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_out",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "quarto_ans_tb",
    "files": [
      "tb/quarto_ans_tb.sv",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_2048x39.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=out_reset",
      "+test=out_stall",
      "+test=errors",
      "+test=framing",
      "+test=repeat",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_framing +seed=3",
      "+test=random_errors +seed=4",
      "+test=heavy +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/quarto_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
