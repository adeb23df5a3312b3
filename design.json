{
  "top": "sungari",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "ing_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sungari_tb",
    "files": [
      "tb/sungari_ref.sv",
      "tb/sungari_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,workload:marking",
      "+test=commands,commands:marking,latency:marking,headers,counts",
      "+test=replicate,age:marking",
      "+test=merge,merge:marking,marking_edge",
      "+test=backpressure,backpressure:marking,backlog,overflow",
      "+test=exhaust,replicate:marking",
      "+test=reset,marking_reset,shift_phase",
      "+test=fabric,fabric:marking",
      "+test=age,marking_fabric",
      "+test=links,links:marking,marking_write",
      "+test=lookup,lookup:marking,queue_reads,header_writes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sungari_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
