{
  "top": "crg",
  "files": [
    "rtl/crg_sram_512x64.sv",
    "rtl/crg_sram_256x64.sv",
    "rtl/crg_clock_gate.sv",
    "rtl/crg_lockup_latch.sv",
    "rtl/crg_sync.sv",
    "rtl/crg_reset_sync.sv",
    "rtl/crg_fetch.sv",
    "rtl/crg_linebuf.sv",
    "rtl/crg_field.sv",
    "rtl/crg_coef.sv",
    "rtl/crg_booth_sum.sv",
    "rtl/crg_polyphase.sv",
    "rtl/crg_sharpen.sv",
    "rtl/crg_out_skid.sv",
    "rtl/crg_ctl_port.sv",
    "rtl/crg_regfile.sv",
    "rtl/crg_fabric.sv",
    "rtl/crg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_fab",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_ctl",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crg_tb",
    "files": [
      "tb/crg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=range",
      "+test=origin",
      "+test=errors",
      "+test=throughput",
      "+test=regs +loose=1",
      "+test=parity",
      "+test=reset_pix +seed=1",
      "+test=reset_ctl +seed=1",
      "+test=reset_min +seed=1",
      "+test=test_mode +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/crg_func.sdc"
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
