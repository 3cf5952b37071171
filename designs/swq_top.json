{
  "top": "swq_top",
  "files": [
    "rtl/swq_admission.sv",
    "rtl/swq_axi_wr.sv",
    "rtl/swq_batch_unit.sv",
    "rtl/swq_bist_seq.sv",
    "rtl/swq_cfg_master.sv",
    "rtl/swq_clock_gate.sv",
    "rtl/swq_clock_mux.sv",
    "rtl/swq_cmpl_table.sv",
    "rtl/swq_ctrl.sv",
    "rtl/swq_disp_arb.sv",
    "rtl/swq_disp_column.sv",
    "rtl/swq_disp_out.sv",
    "rtl/swq_dispatch.sv",
    "rtl/swq_done_lane.sv",
    "rtl/swq_eng_queue.sv",
    "rtl/swq_fetch_port.sv",
    "rtl/swq_ingress.sv",
    "rtl/swq_read_column.sv",
    "rtl/swq_reset_mux.sv",
    "rtl/swq_mbist.sv",
    "rtl/swq_response.sv",
    "rtl/swq_ring_stop.sv",
    "rtl/swq_rr_arb.sv",
    "rtl/swq_slice.sv",
    "rtl/swq_slice_regs.sv",
    "rtl/swq_sram_64x256.sv",
    "rtl/swq_sram_64x28.sv",
    "rtl/swq_store_ctrl.sv",
    "rtl/swq_sync.sv",
    "rtl/swq_tag_pool.sv",
    "rtl/swq_tap.sv",
    "rtl/swq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swq_tb",
    "files": [
      "tb/models/swq_fault_pkg.sv",
      "tb/swq_ref_pkg.sv",
      "tb/swq_mesh_driver.sv",
      "tb/swq_engine_sink.sv",
      "tb/swq_axi_rd_mem.sv",
      "tb/swq_axi_wr_sink.sv",
      "tb/swq_ring_node.sv",
      "tb/swq_tap_driver.sv",
      "tb/swq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=batch,completion",
      "+test=dispatch,beat_path",
      "+test=ring",
      "+test=core_reset,ring_reset",
      "+test=tap",
      "+test=mbist",
      "+test=errors",
      "+test=scan",
      "+test=batch_order",
      "+test=bist_ring_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/swq_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "swq_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
