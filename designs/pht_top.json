{
  "top": "pht_top",
  "files": [
    "rtl/pht_pkg.sv",
    "rtl/pht_sync.sv",
    "rtl/pht_reset_sync.sv",
    "rtl/pht_clock_gate.sv",
    "rtl/pht_sram_256x64.sv",
    "rtl/pht_sram_2048x39.sv",
    "rtl/pht_sram_256x32.sv",
    "rtl/pht_mbist.sv",
    "rtl/pht_ring_node.sv",
    "rtl/pht_shard_*.sv",
    "rtl/pht_shard.sv",
    "rtl/pht_hub_*.sv",
    "rtl/pht_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pht_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/pht_ref_model.sv",
      "tb/pht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=fill_race",
      "+test=cold_start,fill_table",
      "+test=pin_limit",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fault +bist_fault=u_shard2.u_table_b1w3",
      "+test=page_order,insert_race,hot_page,miss_slots,frame_wait,recall_loop,ring_reset_bist,ring_copies,page_chains"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pht_ref_model.sv",
  "macros": [
    "pht_shard",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pht_top/config.mk",
    "sdc": [
      "flow/sdc/pht_top.sdc",
      "flow/sdc/pht_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
