{
  "top": "dcr_top",
  "files": [
    "rtl/common/dcr_sync.sv",
    "rtl/common/dcr_rst_sync.sv",
    "rtl/common/dcr_clk_gate.sv",
    "rtl/common/dcr_ram_256x64.sv",
    "rtl/common/dcr_rf_128x64.sv",
    "rtl/slice/dcr_adder_tree.sv",
    "rtl/slice/dcr_coef_store.sv",
    "rtl/slice/dcr_coef_table.sv",
    "rtl/slice/dcr_edge_metric.sv",
    "rtl/slice/dcr_input_packer.sv",
    "rtl/slice/dcr_line_bank.sv",
    "rtl/slice/dcr_mult_array.sv",
    "rtl/slice/dcr_out_fifo.sv",
    "rtl/slice/dcr_out_scale.sv",
    "rtl/slice/dcr_slice_ctrl.sv",
    "rtl/slice/dcr_tap_crossbar.sv",
    "rtl/slice/dcr_slice.sv",
    "rtl/top/dcr_ahb_bridge.sv",
    "rtl/top/dcr_bist_seq.sv",
    "rtl/top/dcr_core_regs.sv",
    "rtl/top/dcr_kernel_sel.sv",
    "rtl/top/dcr_line_sync.sv",
    "rtl/top/dcr_metric_sum.sv",
    "rtl/top/dcr_motion_fe.sv",
    "rtl/top/dcr_pxi_stage.sv",
    "rtl/top/dcr_pxo_stage.sv",
    "rtl/top/dcr_resample_sched.sv",
    "rtl/top/dcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ahb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_top_tb",
    "files": [
      "tb/dcr_link_monitor.sv",
      "tb/dcr_motion_source.sv",
      "tb/dcr_pixel_sink.sv",
      "tb/dcr_pixel_source.sv",
      "tb/dcr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=basic",
      "+test=sensor +case=basic",
      "+test=backpressure +case=basic",
      "+test=pins +case=basic",
      "+test=rewrite +case=rewrite",
      "+test=gap_rewrite +case=rewrite",
      "+test=dense +case=dense",
      "+test=stall +case=basic",
      "+test=resets +case=basic",
      "+test=swath +case=basic",
      "+test=mbist +macro_fault=u_slice_0",
      "+test=mbist_fault +macro_fault=u_slice_3.g_bank[5].u_bank"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dcr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcr_top/config.mk",
    "sdc": [
      "constraints/dcr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
