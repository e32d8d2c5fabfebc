{
  "top": "hiz_cull",
  "files": [
    "rtl/cull_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/rf_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rld_ingest.sv",
    "rtl/rld_reduce.sv",
    "rtl/rld_writer.sv",
    "rtl/bank_sequencer.sv",
    "rtl/sum_bank.sv",
    "rtl/prim_queue.sv",
    "rtl/tile_walker.sv",
    "rtl/cull_interlock.sv",
    "rtl/cull_lane.sv",
    "rtl/cull_xbar.sv",
    "rtl/cull_retire.sv",
    "rtl/cull_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/hiz_cull.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "hiz_cull_tb",
    "files": [
      "tb/hiz_tb_pkg.sv",
      "tb/hiz_cull_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix=wrap",
      "+test=random +seed=3 +mix=race",
      "+test=ahb",
      "+test=interlock",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hiz_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
