{
  "top": "lzd_top",
  "files": [
    "rtl/lzd_pkg.sv",
    "rtl/lzd_ctx_dma.sv",
    "rtl/lzd_ctx_engine.sv",
    "rtl/lzd_ctx_store.sv",
    "rtl/lzd_feeder.sv",
    "rtl/lzd_hist_arb.sv",
    "rtl/lzd_in_dist.sv",
    "rtl/lzd_lane.sv",
    "rtl/lzd_link_register.sv",
    "rtl/lzd_link_slice.sv",
    "rtl/lzd_part.sv",
    "rtl/lzd_part_regs.sv",
    "rtl/lzd_range_dec.sv",
    "rtl/lzd_reset_sync.sv",
    "rtl/lzd_ring_node.sv",
    "rtl/lzd_sched.sv",
    "rtl/lzd_seq.sv",
    "rtl/lzd_set.sv",
    "rtl/lzd_sram_256x256.sv",
    "rtl/lzd_sram_256x64.sv",
    "rtl/lzd_sram_64x64_2p.sv",
    "rtl/lzd_sync.sv",
    "rtl/lzd_tok_fmt.sv",
    "rtl/lzd_tok_merge.sv",
    "rtl/lzd_top.sv",
    "rtl/lzd_top_regs.sv",
    "rtl/lzd_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "lzd_tb",
    "files": [
      "tb/lzd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=basic",
      "+test=chunks",
      "+test=props",
      "+test=corrupt",
      "+test=farmatch",
      "+test=records",
      "+test=nearmatch",
      "+test=workload",
      "+test=many",
      "+test=ecc",
      "+test=slow",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzd_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "lzd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lzd_top_func.sdc"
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
