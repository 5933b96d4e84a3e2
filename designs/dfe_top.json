{
  "top": "dfe_top",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/capture_buffer.sv",
    "rtl/cfg_receiver.sv",
    "rtl/cfg_register.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_top.sv",
    "rtl/lane_acc_phase.sv",
    "rtl/lane_acc_weight.sv",
    "rtl/lane_adapt.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_derive.sv",
    "rtl/lane_history.sv",
    "rtl/lane_node.sv",
    "rtl/lane_resolve.sv",
    "rtl/lane_slicer.sv",
    "rtl/lane_sums.sv",
    "rtl/lane_terms.sv",
    "rtl/lane_window.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_control.sv",
    "rtl/ring_frame.sv",
    "rtl/root_node.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/top_feeder.sv",
    "rtl/top_output.sv",
    "rtl/top_ring_return.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_top_tb",
    "files": [
      "model/dfe_lane_model.sv",
      "model/top_root_model.sv",
      "model/dfe_top_model.sv",
      "tb/top_channel.sv",
      "tb/dfe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=resets",
      "+test=ring",
      "+test=gaps",
      "+test=disable",
      "+test=reset_phases",
      "+test=fetch_resets +round=0",
      "+test=default_step",
      "+test=default_step_noise",
      "+test=default_step_reflection",
      "+test=step_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe_top_model.sv",
  "macros": [
    "dfe_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_top/config.mk",
    "sdc": [
      "constraints/dfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
