{
  "top": "roc_top",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/roc_sync.sv",
    "rtl/roc_clock_gate.sv",
    "rtl/roc_sram_tag.sv",
    "rtl/roc_sram_presence.sv",
    "rtl/roc_sram_pending.sv",
    "rtl/roc_slice_mbist.sv",
    "rtl/roc_slice_input.sv",
    "rtl/roc_lookup.sv",
    "rtl/roc_tracker.sv",
    "rtl/roc_pending.sv",
    "rtl/roc_recall.sv",
    "rtl/roc_acquire.sv",
    "rtl/roc_presence_wq.sv",
    "rtl/roc_slice_output.sv",
    "rtl/roc_slice.sv",
    "rtl/roc_reset_copy.sv",
    "rtl/roc_reset_sync.sv",
    "rtl/roc_clock_divider.sv",
    "rtl/roc_router.sv",
    "rtl/roc_gather.sv",
    "rtl/roc_snoop_stage.sv",
    "rtl/roc_snoop_merge.sv",
    "rtl/roc_ha_port.sv",
    "rtl/roc_regs.sv",
    "rtl/roc_idle_ctrl.sv",
    "rtl/roc_mbist_ctrl.sv",
    "rtl/roc_passthrough.sv",
    "rtl/roc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roc_tb",
    "files": [
      "model/roc_ref_pkg.sv",
      "tb/roc_link_agent.sv",
      "tb/roc_home_agent.sv",
      "tb/roc_traffic.sv",
      "tb/roc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers",
      "+test=crossings",
      "+test=gather",
      "+test=bist",
      "+test=errors",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roc_ref_pkg.sv",
  "macros": [
    "roc_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/roc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
