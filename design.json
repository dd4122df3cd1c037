{
  "top": "slsc",
  "files": [
    "rtl/slsc_clock_gate.sv",
    "rtl/slsc_reset_sync.sv",
    "rtl/slsc_sram_1p.sv",
    "rtl/slsc_sram_2p.sv",
    "rtl/slsc_reg_if.sv",
    "rtl/slsc_input.sv",
    "rtl/slsc_window.sv",
    "rtl/slsc_rows.sv",
    "rtl/slsc_sched.sv",
    "rtl/slsc_operand_select.sv",
    "rtl/slsc_lane.sv",
    "rtl/slsc_pair_buffer.sv",
    "rtl/slsc_rsqrt.sv",
    "rtl/slsc_recip.sv",
    "rtl/slsc_lag_unit.sv",
    "rtl/slsc_status.sv",
    "rtl/slsc_pixel.sv",
    "rtl/slsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "reg_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "slsc_tb",
    "files": [
      "tb/slsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=lines",
      "+test=windows",
      "+test=stalls",
      "+test=framing",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=axi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
