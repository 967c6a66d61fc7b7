{
  "top": "dmx_lane",
  "files": [
    "rtl/lib/dmx_sync.sv",
    "rtl/lib/dmx_reset_sync.sv",
    "rtl/lib/dmx_clock_select.sv",
    "rtl/lib/dmx_cdc_handshake.sv",
    "rtl/lib/dmx_ring_stage.sv",
    "rtl/lane/*.sv",
    "rtl/dmx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "lane_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low"},
    {"port": "ring_rst_n", "active": "low"}
  ],
  "bench": {
    "top": "dmx_tb",
    "files": [
      "rtl/lib/dmx_clock_gate.sv",
      "rtl/lib/dmx_clock_mux.sv",
      "rtl/lib/dmx_sram_64x256.sv",
      "rtl/lib/dmx_sram_256x256.sv",
      "rtl/lib/dmx_test_clock_gate.sv",
      "rtl/top/*.sv",
      "rtl/dmx_top.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": null,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=corrections",
      "+test=release",
      "+test=delay",
      "+test=resets",
      "+test=slip",
      "+test=clockmux",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/dmx_lane/fullrate.sdc"]
  },
  "goal": {"figure": "bench_release_latency_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
