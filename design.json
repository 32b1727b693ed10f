{
  "top": "hohoe_ptw",
  "files": [
    "rtl/hohoe_ptw_pkg.sv",
    "rtl/hohoe_axi_read.sv",
    "rtl/hohoe_class_select.sv",
    "rtl/hohoe_clock_gate.sv",
    "rtl/hohoe_fill.sv",
    "rtl/hohoe_ingress.sv",
    "rtl/hohoe_invalidation.sv",
    "rtl/hohoe_lookup_arbiter.sv",
    "rtl/hohoe_lookup_check.sv",
    "rtl/hohoe_miss_queue.sv",
    "rtl/hohoe_ptw.sv",
    "rtl/hohoe_queue_entry.sv",
    "rtl/hohoe_reg_core.sv",
    "rtl/hohoe_reg_port.sv",
    "rtl/hohoe_reset_sync.sv",
    "rtl/hohoe_response.sv",
    "rtl/hohoe_round_robin.sv",
    "rtl/hohoe_sram_128x64.sv",
    "rtl/hohoe_sram_256x64.sv",
    "rtl/hohoe_sweep.sv",
    "rtl/hohoe_sync.sv",
    "rtl/hohoe_through_bus.sv",
    "rtl/hohoe_tlb_way.sv",
    "rtl/hohoe_walk_cache.sv",
    "rtl/hohoe_walk_step.sv",
    "rtl/hohoe_walker.sv"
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
      "model/hohoe_ref_pkg.sv",
      "tb/hohoe_tb_pkg.sv",
      "tb/hohoe_bench_pkg.sv",
      "tb/hohoe_runs_pkg.sv",
      "tb/hohoe_axi_memory.sv",
      "tb/hohoe_port_reset_checker.sv",
      "tb/hohoe_bus_checker.sv",
      "tb/hohoe_ptw_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/hohoe_ref_pkg.sv",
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