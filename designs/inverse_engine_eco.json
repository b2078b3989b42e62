{
  "top": "inverse_engine",
  "files": [
    "build/eco/src/rtl/common/bist_collar.v",
    "build/eco/src/rtl/common/check_arm.v",
    "build/eco/src/rtl/common/clock_gate.v",
    "build/eco/src/rtl/common/clock_mux.v",
    "build/eco/src/rtl/common/reset_bypass.v",
    "build/eco/src/rtl/common/reset_sync.v",
    "build/eco/src/rtl/common/sram_128x64.v",
    "build/eco/src/rtl/common/sram_256x64.v",
    "build/eco/src/rtl/common/sync_2ff.v",
    "build/eco/src/rtl/tile/complex_mac.v",
    "build/eco/src/rtl/tile/inverse_tile.v",
    "build/eco/src/rtl/tile/magnitude_track.v",
    "build/eco/src/rtl/tile/product_exponent.v",
    "build/eco/src/rtl/tile/renormalize.v",
    "build/eco/src/rtl/seed/seed_engine.v",
    "build/eco/src/rtl/seed/seed_inbound.v",
    "build/eco/src/rtl/seed/seed_queue.v",
    "build/eco/src/rtl/seed/seed_reciprocal.v",
    "build/eco/src/rtl/seed/seed_sequencer.v",
    "build/eco/src/rtl/seed/seed_writer.v",
    "build/eco/src/rtl/top/inverse_engine.v",
    "build/eco/src/rtl/top/top_clock_reset.v",
    "build/eco/src/rtl/top/top_collect.v",
    "build/eco/src/rtl/top/top_distribute.v",
    "build/eco/src/rtl/top/top_mbist.v",
    "build/eco/src/rtl/top/top_registers.v",
    "build/eco/src/rtl/top/top_schedule.v",
    "build/eco/src/rtl/top/top_spine_stage.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inverse_engine_tb",
    "files": [
      "build/eco/src/tb/apb_checker.sv",
      "build/eco/src/tb/inverse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=input_late",
      "+test=mbist_fault +sram_fault=u_tile1.u_inverse_bank1 +sram_fault_bit=5 +sram_fault_value=1",
      "+test=one_step",
      "+test=seed_n6",
      "+test=seed_n15",
      "+test=exponent",
      "+test=order_error",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=resets_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/inverse_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "inverse_tile",
    "seed_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/inverse_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "J. \u0160\u0165astn\u00fd, Slo\u017eit\u011bj\u0161\u00ed aritmetick\u00e9 operace, \u010cVUT FEL, 2014"
    ]
  }
}
