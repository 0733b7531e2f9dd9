{
  "top": "innsbruck_me",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/me_sync.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_sram_256x32.sv",
    "rtl/me_sram_512x32.sv",
    "rtl/me_core_alu.sv",
    "rtl/me_core_regfile.sv",
    "rtl/me_core_decode.sv",
    "rtl/me_core_fetch.sv",
    "rtl/me_core.sv",
    "rtl/me_vrf.sv",
    "rtl/me_ref_addr.sv",
    "rtl/me_ref_bank.sv",
    "rtl/me_align.sv",
    "rtl/me_sad_lane.sv",
    "rtl/me_tracker.sv",
    "rtl/me_fill.sv",
    "rtl/me_result.sv",
    "rtl/me_regport.sv",
    "rtl/me_regs.sv",
    "rtl/innsbruck_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "rclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "innsbruck_me_tb",
    "files": [
      "model/me_model_pkg.sv",
      "tb/innsbruck_me_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "sw/search.hex",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=regreset",
      "+test=collide",
      "+test=backpressure",
      "+test=tracker",
      "+test=restart",
      "+test=regmap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A DSP Architecture for Motion Estimation Accelerating"
    ]
  }
}
