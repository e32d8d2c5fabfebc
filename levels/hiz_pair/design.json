{
  "top": "hiz_pair",
  "files": [
    "build/eco/src/rtl/cull_pkg.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/rf_64x64.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rld_ingest.sv",
    "build/eco/src/rtl/rld_reduce.sv",
    "build/eco/src/rtl/rld_writer.sv",
    "build/eco/src/rtl/bank_sequencer.sv",
    "build/eco/src/rtl/sum_bank.sv",
    "build/eco/src/rtl/prim_queue.sv",
    "build/eco/src/rtl/tile_walker.sv",
    "build/eco/src/rtl/cull_interlock.sv",
    "build/eco/src/rtl/cull_lane.sv",
    "build/eco/src/rtl/cull_xbar.sv",
    "build/eco/src/rtl/cull_retire.sv",
    "build/eco/src/rtl/cull_regs.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/hiz_cull.sv",
    "rtl/pair/pair_broadcast.sv",
    "rtl/pair/pair_reload.sv",
    "rtl/pair/pair_join.sv",
    "rtl/pair/pair_ahb.sv",
    "rtl/pair/hiz_pair.sv"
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
    "top": "hiz_pair_tb",
    "files": [
      "tb/hiz_tb_pkg.sv",
      "tb/pair/hiz_pair_tb.sv"
    ],
    "inc": [
      "tb/pair"
    ],
    "data": [
      "tests/cases/pair"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix=wrap",
      "+test=random +seed=3 +mix=race",
      "+test=ahb",
      "+test=enable",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hiz_pair_model.py",
  "macros": [
    "hiz_cull",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hiz_pair/func.sdc"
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
