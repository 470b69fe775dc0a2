{
  "top": "ptw_top",
  "files": [
    "build/src/rtl/ptw_pkg.sv",
    "build/src/rtl/ptw_apb_regs.sv",
    "build/src/rtl/ptw_axi_master.sv",
    "build/src/rtl/ptw_clock_gate.sv",
    "build/src/rtl/ptw_compare.sv",
    "build/src/rtl/ptw_context.sv",
    "build/src/rtl/ptw_context_array.sv",
    "build/src/rtl/ptw_core_port.sv",
    "build/src/rtl/ptw_group_cache.sv",
    "build/src/rtl/ptw_hash.sv",
    "build/src/rtl/ptw_htc.sv",
    "build/src/rtl/ptw_inval.sv",
    "build/src/rtl/ptw_issue_arb.sv",
    "build/src/rtl/ptw_lookup.sv",
    "build/src/rtl/ptw_mbist.sv",
    "build/src/rtl/ptw_pate_cache.sv",
    "build/src/rtl/ptw_reset_sync.sv",
    "build/src/rtl/ptw_rr_arbiter.sv",
    "build/src/rtl/ptw_sram_128x64.sv",
    "build/src/rtl/ptw_sram_256x128.sv",
    "build/src/rtl/ptw_sram_32x46.sv",
    "build/src/rtl/ptw_sync.sv",
    "build/src/rtl/ptw_tap.sv",
    "build/src/rtl/ptw_top.sv",
    "build/src/rtl/ptw_walk_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "build/src/tb/ptw_fault_pkg.sv",
      "build/src/tb/models/fakeram7_128x64.sv",
      "build/src/tb/models/fakeram_256x128.sv",
      "build/src/tb/models/fakeram_32x46.sv",
      "build/src/tb/ptw_tb_pkg.sv",
      "build/src/tb/ptw_l2_model.sv",
      "build/src/tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hit",
      "+test=storm",
      "+test=bist_apb",
      "+test=tap",
      "+test=inval",
      "+test=reset",
      "+test=errors",
      "+test=backpressure",
      "+test=review",
      "+test=fence_ports",
      "+test=fence_resets",
      "+test=fence_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/ptw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ptw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
