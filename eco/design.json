{
  "top": "hohoe_ptw",
  "files": [
    "build/eco/src/rtl/hohoe_ptw_pkg.sv",
    "build/eco/src/rtl/hohoe_axi_read.sv",
    "build/eco/src/rtl/hohoe_class_select.sv",
    "build/eco/src/rtl/hohoe_clock_gate.sv",
    "build/eco/src/rtl/hohoe_fill.sv",
    "build/eco/src/rtl/hohoe_ingress.sv",
    "build/eco/src/rtl/hohoe_invalidation.sv",
    "build/eco/src/rtl/hohoe_lookup_arbiter.sv",
    "build/eco/src/rtl/hohoe_lookup_check.sv",
    "build/eco/src/rtl/hohoe_miss_queue.sv",
    "build/eco/src/rtl/hohoe_ptw.sv",
    "build/eco/src/rtl/hohoe_queue_entry.sv",
    "build/eco/src/rtl/hohoe_reg_core.sv",
    "build/eco/src/rtl/hohoe_reg_port.sv",
    "build/eco/src/rtl/hohoe_reset_sync.sv",
    "build/eco/src/rtl/hohoe_response.sv",
    "build/eco/src/rtl/hohoe_round_robin.sv",
    "build/eco/src/rtl/hohoe_sram_128x64.sv",
    "build/eco/src/rtl/hohoe_sram_256x64.sv",
    "build/eco/src/rtl/hohoe_sweep.sv",
    "build/eco/src/rtl/hohoe_sync.sv",
    "build/eco/src/rtl/hohoe_through_bus.sv",
    "build/eco/src/rtl/hohoe_tlb_way.sv",
    "build/eco/src/rtl/hohoe_walk_cache.sv",
    "build/eco/src/rtl/hohoe_walk_step.sv",
    "build/eco/src/rtl/hohoe_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hohoe_ptw_tb",
    "files": [
      "build/eco/src/model/hohoe_ref_pkg.sv",
      "build/eco/src/tb/hohoe_tb_pkg.sv",
      "build/eco/src/tb/hohoe_bench_pkg.sv",
      "build/eco/src/tb/hohoe_runs_pkg.sv",
      "build/eco/src/tb/hohoe_axi_memory.sv",
      "build/eco/src/tb/hohoe_bus_checker.sv",
      "build/eco/src/tb/hohoe_ptw_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=fragments",
      "+test=merge",
      "+test=replay_race",
      "+test=ownerless",
      "+test=invalidate",
      "+test=context_change",
      "+test=faults",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/hohoe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
