{
  "top": "bottom_tracker",
  "files": [
    "build/alarm/src/rtl/tracker_pkg.sv",
    "build/alarm/src/rtl/clock_gate.sv",
    "build/alarm/src/rtl/sync_cell.sv",
    "build/alarm/src/rtl/reset_sync.sv",
    "build/alarm/src/rtl/sram_256x64.sv",
    "build/alarm/src/rtl/sram_256x32.sv",
    "build/alarm/src/rtl/host_registers.sv",
    "build/alarm/src/rtl/settings_crossing.sv",
    "build/alarm/src/rtl/event_crossing.sv",
    "build/alarm/src/rtl/stream_input.sv",
    "build/alarm/src/rtl/cfar_lane.sv",
    "build/alarm/src/rtl/peak_writer.sv",
    "build/alarm/src/rtl/peak_bank.sv",
    "build/alarm/src/rtl/vote_sequencer.sv",
    "build/alarm/src/rtl/vote_window.sv",
    "build/alarm/src/rtl/vote_counter.sv",
    "build/alarm/src/rtl/bottom_picker.sv",
    "build/alarm/src/rtl/seabed_store.sv",
    "build/alarm/src/rtl/record_output.sv",
    "build/alarm/src/rtl/bottom_tracker.sv"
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
      "build/alarm/src/model/tracker_model.sv",
      "build/alarm/src/tb/bottom_tracker_tb.sv"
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
      "+test=capture +seed=1",
      "+test=alarm +seed=1",
      "+test=alarm_order +seed=1",
      "+test=alarm_resets +seed=1"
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
