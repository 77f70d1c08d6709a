{
  "top": "lns_engine",
  "files": [
    "rtl/lns_pkg.sv",
    "rtl/lns_slice_pkg.sv",
    "rtl/lns_clock_gate.sv",
    "rtl/lns_skid.sv",
    "rtl/lns_sram_256x128.sv",
    "rtl/lns_sram_256x64.sv",
    "rtl/lns_decode.sv",
    "rtl/lns_shifter.sv",
    "rtl/lns_lane_queue.sv",
    "rtl/lns_lane.sv",
    "rtl/lns_slice_fields.sv",
    "rtl/lns_slice.sv",
    "rtl/lns_sync.sv",
    "rtl/lns_reset_sync.sv",
    "rtl/lns_ingress.sv",
    "rtl/lns_crossbar.sv",
    "rtl/lns_pool_sram.sv",
    "rtl/lns_pool_tags.sv",
    "rtl/lns_pool_queue.sv",
    "rtl/lns_pool_pick.sv",
    "rtl/lns_pool_scan.sv",
    "rtl/lns_pool_chain.sv",
    "rtl/lns_pool_age.sv",
    "rtl/lns_pool_bank.sv",
    "rtl/lns_egress.sv",
    "rtl/lns_pool.sv",
    "rtl/lns_regport.sv",
    "rtl/lns_regmaster.sv",
    "rtl/lns_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lns_engine_tb",
    "files": [
      "tb/lns_ref_pkg.sv",
      "tb/lns_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=sequence",
      "+test=pool",
      "+test=registers",
      "+test=malformed",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=reset_phase",
      "+test=pool_faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lns_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "lns_slice",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lns_engine/settings.tcl",
    "sdc": [
      "constraints/lns_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
