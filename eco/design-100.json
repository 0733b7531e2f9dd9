{
  "top": "innsbruck_me",
  "files": [
    "build/innsbruck_me_100_eco/src/rtl/me_pkg.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_sync.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_reset_sync.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_clock_gate.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_sram_256x32.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_sram_512x32.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_core_alu.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_core_regfile.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_core_decode.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_core_fetch.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_core.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_vrf.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_ref_addr.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_ref_bank.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_align.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_sad_lane.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_tracker.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_fill.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_result.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_regport.sv",
    "build/innsbruck_me_100_eco/src/rtl/me_regs.sv",
    "build/innsbruck_me_100_eco/src/rtl/innsbruck_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/innsbruck_me_100_eco/src/model/me_model_pkg.sv",
      "build/innsbruck_me_100_eco/src/tb/innsbruck_me_tb.sv"
    ],
    "inc": [
      "build/innsbruck_me_100_eco/src/tb"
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
      "+test=regmap",
      "+test=ring_rows",
      "+test=ring_collide",
      "+test=ring_regs",
      "+test=ring_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/innsbruck_me_100_eco/src/model/me_model_pkg.sv",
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
