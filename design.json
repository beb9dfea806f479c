{
  "top": "cqd_top",
  "files": [
    "rtl/cqd_pkg.sv",
    "rtl/common/cqd_clock_gate.sv",
    "rtl/common/cqd_mbist_collar.sv",
    "rtl/common/cqd_ram_256x64.sv",
    "rtl/common/cqd_rf_128x64.sv",
    "rtl/common/cqd_rf_32x46.sv",
    "rtl/common/cqd_ring_bridge.sv",
    "rtl/common/cqd_ring_node.sv",
    "rtl/common/cqd_sync.sv",
    "rtl/lane/cqd_lane.sv",
    "rtl/lane/cqd_lane_buffer.sv",
    "rtl/lane/cqd_lane_entries.sv",
    "rtl/lane/cqd_lane_mirror.sv",
    "rtl/lane/cqd_lane_regs.sv",
    "rtl/bank/cqd_bank.sv",
    "rtl/bank/cqd_slice.sv",
    "rtl/bank/cqd_slice_input.sv",
    "rtl/bank/cqd_slice_output.sv",
    "rtl/bank/cqd_slice_recompute.sv",
    "rtl/top/cqd_alloc.sv",
    "rtl/top/cqd_bcast.sv",
    "rtl/top/cqd_mbist_ctrl.sv",
    "rtl/top/cqd_reset_sync.sv",
    "rtl/top/cqd_ring_root.sv",
    "rtl/top/cqd_root_regs.sv",
    "rtl/top/cqd_top.sv",
    "rtl/top/cqd_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqd_tb",
    "files": [
      "tb/models/cqd_fault_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/cqd_ref_pkg.sv",
      "tb/cqd_tb_sink.sv",
      "tb/cqd_tb_source.sv",
      "tb/cqd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,fairness,fairness_cross,starve_cross",
      "+test=move",
      "+test=full",
      "+test=backpressure",
      "+test=registers,paired_rate +reg_period_ns=1",
      "+test=reset_core,grant_order,alloc_stress,starve_idle +reg_period_ns=1",
      "+test=reset_ring",
      "+test=reset_both +seed=7",
      "+test=mbist",
      "+test=mixed +seed=2",
      "+test=sweep +reg_period_ns=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqd_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "cqd_lane",
    "cqd_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/cqd_top/func.sdc"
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
