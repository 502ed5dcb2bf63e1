{
  "top": "det_panel",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/det_panel.sv",
    "rtl/pnl_bcast.sv",
    "rtl/pnl_chain.sv",
    "rtl/pnl_hstore.sv",
    "rtl/pnl_ingress.sv",
    "rtl/pnl_lane.sv",
    "rtl/pnl_seq.sv",
    "rtl/pnl_store.sv",
    "rtl/ram_rf128x64.sv",
    "rtl/ram_sp256x128.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fe",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maradi_det_tb",
    "files": [
      "rtl/det_demap.sv",
      "rtl/det_extr.sv",
      "rtl/det_join.sv",
      "rtl/det_ldl.sv",
      "rtl/det_llr_out.sv",
      "rtl/det_mul.sv",
      "rtl/det_prior.sv",
      "rtl/det_recip.sv",
      "rtl/det_regs.sv",
      "rtl/det_seq.sv",
      "rtl/det_solve.sv",
      "rtl/det_xstore.sv",
      "rtl/maradi_det.sv",
      "tb/maradi_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=allmod",
      "+test=saturated",
      "+test=stalls +seed=1",
      "+test=llr_hold",
      "+test=slow_fe",
      "+test=rst_core",
      "+test=rst_fe",
      "+test=rst_reg",
      "+test=rst_min",
      "+test=rst_fe_lanes",
      "+test=regs"
    ],
    "instance": "dut.u_panel_4"
  },
  "spec": "doc/specification.rst",
  "model": "model/det_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_panel/config.mk",
    "sdc": [
      "constraints/det_panel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles_per_rb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
