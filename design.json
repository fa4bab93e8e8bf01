{
  "top": "vtx_top",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_sram_tt.sv",
    "rtl/vtx_sram_bank.sv",
    "rtl/vtx_time_table.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_hist_bank.sv",
    "rtl/vtx_peak_scan.sv",
    "rtl/vtx_mbist.sv",
    "rtl/vtx_part.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_decoder.sv",
    "rtl/vtx_hit_fifo.sv",
    "rtl/vtx_regs.sv",
    "rtl/vtx_spine.sv",
    "rtl/vtx_merge.sv",
    "rtl/vtx_tap.sv",
    "rtl/vtx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vtx_tb",
    "files": [
      "tb/vtx_tb_pkg.sv",
      "tb/vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bins",
      "+test=order",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_entry",
      "+test=mbist_abort",
      "+test=mbist_fail",
      "+test=tap_update",
      "+test=mbist_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "vtx_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtx_top/config.mk",
    "sdc": [
      "constraints/vtx_top/func.sdc"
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