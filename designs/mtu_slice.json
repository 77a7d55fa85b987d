{
  "top": "mtu_slice",
  "files": [
    "rtl/mtu_sync2.v",
    "rtl/mtu_reset_sync.v",
    "rtl/mtu_clock_gate.v",
    "rtl/mtu_regfile_128x64.v",
    "rtl/mtu_regfile_64x64.v",
    "rtl/mtu_intake.v",
    "rtl/mtu_class_select.v",
    "rtl/mtu_class_shift.v",
    "rtl/mtu_class_route.v",
    "rtl/mtu_class_compact.v",
    "rtl/mtu_class_window.v",
    "rtl/mtu_class_bitmap.v",
    "rtl/mtu_class_form.v",
    "rtl/mtu_class_group.v",
    "rtl/mtu_class_scan.v",
    "rtl/mtu_classifier.v",
    "rtl/mtu_coder_fit.v",
    "rtl/mtu_warp_table.v",
    "rtl/mtu_delta_coder.v",
    "rtl/mtu_record_buffer.v",
    "rtl/mtu_packer.v",
    "rtl/mtu_chunk_queue.v",
    "rtl/mtu_ring_hold.v",
    "rtl/mtu_ring_node.v",
    "rtl/mtu_ring_bridge.v",
    "rtl/mtu_reg_map.v",
    "rtl/mtu_slice_control.v",
    "rtl/mtu_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtu_slice_tb",
    "files": [
      "tb/mtu_model_pkg.sv",
      "tb/mtu_ring_master.sv",
      "tb/mtu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forms",
      "+test=back_to_back",
      "+test=raw_burst",
      "+test=flush",
      "+test=restart",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=backpressure",
      "+test=bridge_reset"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/mtu_slice/config.mk",
    "sdc": [
      "flow/constraints/mtu_slice.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mtu_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "classified_lanes_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}