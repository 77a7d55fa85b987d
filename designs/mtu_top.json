{
  "top": "mtu_top",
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
    "rtl/mtu_slice.v",
    "rtl/mtu_hub_control.v",
    "rtl/mtu_tree_link.v",
    "rtl/mtu_leaf.v",
    "rtl/mtu_root.v",
    "rtl/mtu_drain_buffer.v",
    "rtl/mtu_restart_control.v",
    "rtl/mtu_pacer.v",
    "rtl/mtu_axis_port.v",
    "rtl/mtu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "trace_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "trace_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtu_top_tb",
    "files": [
      "tb/mtu_model_pkg.sv",
      "tb/mtu_trace_pkg.sv",
      "tb/mtu_ring_master.sv",
      "tb/mtu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_chunks",
      "+test=flush_tlast",
      "+test=pacing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=trace_reset",
      "+test=ring_reset",
      "+test=short_reset",
      "+test=ring_nodes",
      "+test=scan_func",
      "+test=bridge_reset"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "mtu_slice"
  ],
  "flow": {
    "config": "flow/mtu_top/config.mk",
    "sdc": [
      "flow/constraints/mtu_top.sdc"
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