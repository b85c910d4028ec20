{
  "top": "awb_top",
  "files": [
    "rtl/awb_pix_in.sv",
    "rtl/awb_pix_filter.sv",
    "rtl/awb_zone.sv",
    "rtl/awb_log2.sv",
    "rtl/awb_chroma_bin.sv",
    "rtl/awb_bank_arb.sv",
    "rtl/awb_regfile_128x64.sv",
    "rtl/awb_hist_bank.sv",
    "rtl/awb_mbist.sv",
    "rtl/awb_stats_ctrl.sv",
    "rtl/awb_stats.sv",
    "rtl/awb_clock_gate.sv",
    "rtl/awb_clock_div.sv",
    "rtl/awb_reset_sync.sv",
    "rtl/awb_sync.sv",
    "rtl/awb_mbist_sync.sv",
    "rtl/awb_tap.sv",
    "rtl/awb_axil_regs.sv",
    "rtl/awb_sram_256x64.sv",
    "rtl/awb_sram_256x128.sv",
    "rtl/awb_cmul.sv",
    "rtl/awb_fft2d.sv",
    "rtl/awb_hist_load.sv",
    "rtl/awb_peak.sv",
    "rtl/awb_gain_calc.sv",
    "rtl/awb_gain_smooth.sv",
    "rtl/awb_search_ctrl.sv",
    "rtl/awb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awb_top_tb",
    "files": [
      "tb/awb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axil",
      "+test=tables",
      "+test=commit",
      "+test=resets",
      "+test=reset_min",
      "+test=gain_reset",
      "+test=blanking",
      "+test=mbist",
      "+test=mbist_fault +mem_fault=u_stats2.u_bank5",
      "+test=wrap",
      "+test=mbist_fault +mem_fault=u_filter_ram"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/awb_search_model.py",
  "macros": [
    "awb_stats",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/awb_top/config.mk",
    "sdc": [
      "constraints/awb_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_zone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
