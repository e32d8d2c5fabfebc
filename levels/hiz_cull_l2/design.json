{
  "top": "hiz_cull",
  "files": [
    "build/hiz_cull_l2/src/rtl/cull_pkg.sv",
    "build/hiz_cull_l2/src/rtl/sram_256x64.sv",
    "build/hiz_cull_l2/src/rtl/sram_256x32.sv",
    "build/hiz_cull_l2/src/rtl/rf_64x64.sv",
    "build/hiz_cull_l2/src/rtl/clock_gate.sv",
    "build/hiz_cull_l2/src/rtl/sync_2ff.sv",
    "build/hiz_cull_l2/src/rtl/reset_sync.sv",
    "build/hiz_cull_l2/src/rtl/rld_ingest.sv",
    "build/hiz_cull_l2/src/rtl/rld_reduce.sv",
    "build/hiz_cull_l2/src/rtl/rld_writer.sv",
    "build/hiz_cull_l2/src/rtl/bank_sequencer.sv",
    "build/hiz_cull_l2/src/rtl/sum_bank.sv",
    "build/hiz_cull_l2/src/rtl/prim_queue.sv",
    "build/hiz_cull_l2/src/rtl/tile_walker.sv",
    "build/hiz_cull_l2/src/rtl/cull_interlock.sv",
    "build/hiz_cull_l2/src/rtl/cull_lane.sv",
    "build/hiz_cull_l2/src/rtl/cull_xbar.sv",
    "build/hiz_cull_l2/src/rtl/cull_retire.sv",
    "build/hiz_cull_l2/src/rtl/cull_regs.sv",
    "build/hiz_cull_l2/src/rtl/ahb_slave.sv",
    "build/hiz_cull_l2/src/rtl/hiz_cull.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/hiz_cull_l2/src/tb/hiz_tb_pkg.sv",
      "build/hiz_cull_l2/src/tb/hiz_cull_tb.sv"
    ],
    "inc": [
      "build/hiz_cull_l2/src/tb"
    ],
    "data": [
      "build/hiz_cull_l2/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases +cases=build/hiz_cull_l2/src/tests/cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix=wrap",
      "+test=random +seed=3 +mix=race",
      "+test=ahb",
      "+test=interlock",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hiz_cull_l2/src/model/hiz_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hiz_cull_l2/func.sdc"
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
