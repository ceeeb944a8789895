{
  "top": "csip",
  "files": [
    "rtl/csip.v",
    "rtl/csip_ingest.v",
    "rtl/csip_beam_dft.v",
    "rtl/csip_transpose.v",
    "rtl/csip_delay_dft.v",
    "rtl/csip_history.v",
    "rtl/csip_lane.v",
    "rtl/csip_out_merge.v",
    "rtl/csip_seq.v",
    "rtl/csip_apb_regs.v",
    "rtl/csip_cdc.v",
    "rtl/csip_sram_256x64.v",
    "rtl/csip_clock_gate.v",
    "rtl/csip_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csip_tb",
    "files": [
      "tb/csip_ref_pkg.sv",
      "tb/csip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_source",
      "+test=backpressure",
      "+test=framing",
      "+test=config",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=apb",
      "+test=saturation",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csip_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csip_func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
