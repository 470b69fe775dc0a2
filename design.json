{
  "top": "ptw_top",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_apb_regs.sv",
    "rtl/ptw_axi_master.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_compare.sv",
    "rtl/ptw_context.sv",
    "rtl/ptw_context_array.sv",
    "rtl/ptw_core_port.sv",
    "rtl/ptw_group_cache.sv",
    "rtl/ptw_hash.sv",
    "rtl/ptw_htc.sv",
    "rtl/ptw_inval.sv",
    "rtl/ptw_issue_arb.sv",
    "rtl/ptw_lookup.sv",
    "rtl/ptw_mbist.sv",
    "rtl/ptw_pate_cache.sv",
    "rtl/ptw_reset_sync.sv",
    "rtl/ptw_rr_arbiter.sv",
    "rtl/ptw_sram_128x64.sv",
    "rtl/ptw_sram_256x128.sv",
    "rtl/ptw_sram_32x46.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_tap.sv",
    "rtl/ptw_top.sv",
    "rtl/ptw_walk_cache.sv"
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
      "tb/ptw_fault_pkg.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_l2_model.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptw_model.py",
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
