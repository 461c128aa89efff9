{
  "top": "orcasta_iob",
  "files": [
    "rtl/iob_pkg.sv",
    "rtl/iob_attr_match.sv",
    "rtl/iob_attr_translate.sv",
    "rtl/iob_chi_link.sv",
    "rtl/iob_chi_rx.sv",
    "rtl/iob_chi_txdat.sv",
    "rtl/iob_chi_txreq.sv",
    "rtl/iob_clock_gate.sv",
    "rtl/iob_macro_clock_gate.sv",
    "rtl/iob_core_counter.sv",
    "rtl/iob_core_side.sv",
    "rtl/iob_cpl_buffer.sv",
    "rtl/iob_cpl_build.sv",
    "rtl/iob_cpl_out.sv",
    "rtl/iob_cpl_scan.sv",
    "rtl/iob_fill_ptr.sv",
    "rtl/iob_free_ptr.sv",
    "rtl/iob_gray_rx.sv",
    "rtl/iob_hdr_decode.sv",
    "rtl/iob_head_fifo.sv",
    "rtl/iob_link_ctrl_core.sv",
    "rtl/iob_link_ctrl_pcie.sv",
    "rtl/iob_np_queue.sv",
    "rtl/iob_pcie_decode.sv",
    "rtl/iob_pcie_fifo.sv",
    "rtl/iob_pcie_rx.sv",
    "rtl/iob_pcie_side.sv",
    "rtl/iob_regfile_128x64.sv",
    "rtl/iob_regfile_64x64.sv",
    "rtl/iob_regs.sv",
    "rtl/iob_req_fifo.sv",
    "rtl/iob_reset_sync.sv",
    "rtl/iob_split.sv",
    "rtl/iob_split_rotate.sv",
    "rtl/iob_sync.sv",
    "rtl/iob_tracker.sv",
    "rtl/iob_tracker_grants.sv",
    "rtl/iob_tracker_pick.sv",
    "rtl/iob_tracker_oldest.sv",
    "rtl/iob_write_buffer.sv",
    "rtl/orcasta_iob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_orcasta_iob",
    "files": [
      "tb/iob_ref_model.sv",
      "tb/iob_tlp_source.sv",
      "tb/iob_pcie_host.sv",
      "tb/iob_home_model.sv",
      "tb/tb_orcasta_iob.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=pcie_reset",
      "+test=reverse,errors",
      "+test=retry",
      "+test=phases",
      "+test=same_line",
      "+test=backpressure",
      "+test=config",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iob_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rd_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
