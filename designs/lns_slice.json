{
  "top": "lns_slice",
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
    "rtl/lns_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lns_slice_tb",
    "files": [
      "tb/lns_ref_pkg.sv",
      "tb/lns_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=registers",
      "+test=sequence",
      "+test=burst"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lns_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lns_slice/settings.tcl",
    "sdc": [
      "constraints/lns_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
