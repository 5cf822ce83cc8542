{
  "top": "bottom_tracker",
  "files": [
    "rtl/tracker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/host_registers.sv",
    "rtl/settings_crossing.sv",
    "rtl/event_crossing.sv",
    "rtl/stream_input.sv",
    "rtl/cfar_lane.sv",
    "rtl/peak_writer.sv",
    "rtl/peak_bank.sv",
    "rtl/vote_sequencer.sv",
    "rtl/vote_window.sv",
    "rtl/vote_counter.sv",
    "rtl/bottom_picker.sv",
    "rtl/seabed_store.sv",
    "rtl/record_output.sv",
    "rtl/bottom_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bottom_tracker_tb",
    "files": [
      "model/tracker_model.sv",
      "tb/bottom_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=settings +seed=1",
      "+test=framing +seed=1",
      "+test=lengths +seed=1",
      "+test=edges +seed=1",
      "+test=seabed +seed=1",
      "+test=resets +seed=1",
      "+test=capture +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bottom_tracker.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ping_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
