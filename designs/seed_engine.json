{
  "top": "seed_engine",
  "files": [
    "rtl/common/bist_collar.v",
    "rtl/common/check_arm.v",
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/macro_clock_gate.v",
    "rtl/common/reset_bypass.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_128x64.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/tile/complex_mac.v",
    "rtl/tile/magnitude_track.v",
    "rtl/tile/product_exponent.v",
    "rtl/tile/renormalize.v",
    "rtl/seed/seed_engine.v",
    "rtl/seed/seed_inbound.v",
    "rtl/seed/seed_queue.v",
    "rtl/seed/seed_reciprocal.v",
    "rtl/seed/seed_sequencer.v",
    "rtl/seed/seed_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "inverse_engine_tb",
    "files": [
      "rtl/tile/inverse_tile.v",
      "rtl/top/inverse_engine.v",
      "rtl/top/top_clock_reset.v",
      "rtl/top/top_collect.v",
      "rtl/top/top_distribute.v",
      "rtl/top/top_mbist.v",
      "rtl/top/top_registers.v",
      "rtl/top/top_schedule.v",
      "rtl/top/top_spine_stage.v",
      "tb/apb_checker.sv",
      "tb/inverse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_seed",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_seed.u_anchor_queue +sram_fault_bit=5 +sram_fault_value=1",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/seed_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "J. Šťastný, Složitější aritmetické operace, ČVUT FEL, 2014"
    ]
  }
}
