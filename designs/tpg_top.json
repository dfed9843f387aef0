{
  "top": "tpg_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/crossing_counter.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/candidate_select.sv",
    "rtl/partition/group_queue.sv",
    "rtl/partition/hit_merger.sv",
    "rtl/partition/hit_start.sv",
    "rtl/partition/peak_finder.sv",
    "rtl/partition/shaper.sv",
    "rtl/partition/strip_front.sv",
    "rtl/partition/tpg_partition.sv",
    "rtl/top/fifo_scanner.sv",
    "rtl/top/hit_fifo_write.sv",
    "rtl/top/l0_matcher.sv",
    "rtl/top/request_queue.sv",
    "rtl/top/sram_512x32.sv",
    "rtl/top/tpg_top.sv",
    "rtl/top/tree_arbiter.sv",
    "rtl/top/tree_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_tb",
    "files": [
      "model/tpg_model_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=l0_edges",
      "+test=hits",
      "+test=ring",
      "+test=resets",
      "+test=flush_edge",
      "+test=low_latency",
      "+test=masked_neighbor",
      "+test=masked_boundary",
      "+test=request_ages",
      "+test=long_waits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "tpg_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tpg_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
