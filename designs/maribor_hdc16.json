{
  "top": "maribor_hdc16",
  "files": [
    "rtl/hdc_pkg.sv",
    "rtl/cap_ram.sv",
    "rtl/cov_ram.sv",
    "rtl/hdc_ahb.sv",
    "rtl/hdc_basis.sv",
    "rtl/hdc_basis_lane.sv",
    "rtl/hdc_capture.sv",
    "rtl/hdc_clock_ctrl.sv",
    "rtl/hdc_csa_tree.sv",
    "rtl/hdc_filter.sv",
    "rtl/hdc_filter_lane.sv",
    "rtl/hdc_hclk_mux.sv",
    "rtl/hdc_icg.sv",
    "rtl/hdc_link_adp.sv",
    "rtl/hdc_link_dp.sv",
    "rtl/hdc_mul.sv",
    "rtl/hdc_observe.sv",
    "rtl/hdc_regs.sv",
    "rtl/hdc_reset_sync.sv",
    "rtl/hdc_rls.sv",
    "rtl/hdc_rls_coef.sv",
    "rtl/hdc_rls_mac.sv",
    "rtl/hdc_rls_mul.sv",
    "rtl/hdc_rls_recip.sv",
    "rtl/hdc_rls_ring.sv",
    "rtl/hdc_rls_seq.sv",
    "rtl/hdc_square.sv",
    "rtl/hdc_sync.sv",
    "rtl/maribor_hdc16.sv"
  ],
  "inc": [],
  "defines": {
    "HDC_TAPS": 4
  },
  "clocks": [
    {
      "port": "dp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "adp_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maribor_hdc_tb",
    "files": [
      "tb/maribor_hdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "HDC_TOP": "maribor_hdc16"
    },
    "data": [
      "tests/cases/maribor_hdc16"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=converge",
      "+test=lambda_min +then=rls_restart",
      "+test=gaps",
      "+test=fullscale",
      "+test=ahb +phase=0 +then=coef_order",
      "+test=ahb +phase=2",
      "+test=reset_dp +phase=1 +sweep_transfer=coef_load,block_full +sweep_stride=12",
      "+test=reset_adp +phase=3 +sweep_transfer=ctrl,release +sweep_stride=12",
      "+test=reset_h +phase=2 +sweep_transfer=lambda,capstat +sweep_stride=8",
      "+test=reset_all +phase=1 +verilator+rand+reset+2 +verilator+seed+11 +sweep_transfer=coef_read,block_full +sweep_stride=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/maribor_hdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
