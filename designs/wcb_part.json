{
  "top": "wcb_part",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_first_one.sv",
    "rtl/wcb_flush_eng.sv",
    "rtl/wcb_lane.sv",
    "rtl/wcb_lane_queue.sv",
    "rtl/wcb_line_cam.sv",
    "rtl/wcb_mask_port.sv",
    "rtl/wcb_oldest_sel.sv",
    "rtl/wcb_part.sv",
    "rtl/wcb_part_mbist.sv",
    "rtl/wcb_rf_64x64.sv",
    "rtl/wcb_secded_dec.sv",
    "rtl/wcb_secded_enc.sv",
    "rtl/wcb_sram_64x21.sv",
    "rtl/wcb_sram_64x256.sv",
    "rtl/wcb_xb_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcb_tb",
    "files": [
      "rtl/wcb_axil_regs.sv",
      "rtl/wcb_clamp.sv",
      "rtl/wcb_clk_ctrl.sv",
      "rtl/wcb_clock_gate.sv",
      "rtl/wcb_clock_mux.sv",
      "rtl/wcb_err_log.sv",
      "rtl/wcb_flush_sched.sv",
      "rtl/wcb_mbist_ctrl.sv",
      "rtl/wcb_pwr_ctrl.sv",
      "rtl/wcb_rst_ctrl.sv",
      "rtl/wcb_rst_sync.sv",
      "rtl/wcb_sync.sv",
      "rtl/wcb_top.sv",
      "rtl/wcb_up_fifo.sv",
      "rtl/wcb_up_port.sv",
      "tb/wcb_tb_mem_pkg.sv",
      "tb/wcb_ref_model.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=ecc",
      "+test=poison",
      "+test=backpressure",
      "+test=power",
      "+test=mbist",
      "+test=hazards",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wcb_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "macros/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram7_64x21",
      "model": [
        "macros/fakeram7_64x21.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb_part.tcl",
    "sdc": [
      "constraints/wcb_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
