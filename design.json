{
  "top": "pokhara_tlb",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/pokhara_tlb.sv",
    "rtl/tlb_bank.sv",
    "rtl/tlb_bus_stage.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_inval.sv",
    "rtl/tlb_micro_cache.sv",
    "rtl/tlb_port.sv",
    "rtl/tlb_reg_if.sv",
    "rtl/tlb_regs.sv",
    "rtl/tlb_req_xbar.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_rsp_xbar.sv",
    "rtl/tlb_sram.sv",
    "rtl/tlb_sync.sv",
    "rtl/tlb_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pokhara_tlb_tb",
    "files": [
      "tb/tlb_ref_model.sv",
      "tb/tlb_bench_pkg.sv",
      "tb/tlb_engine_agent.sv",
      "tb/tlb_walker_model.sv",
      "tb/tlb_walk_checker.sv",
      "tb/tlb_inval_host.sv",
      "tb/tlb_reg_host.sv",
      "tb/tlb_bus_agent.sv",
      "tb/pokhara_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=walks",
      "+test=invalidation",
      "+test=micro",
      "+test=parity",
      "+test=registers",
      "+test=resets",
      "+test=reset_transfer",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tlb_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shared_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
