{
  "top": "hsinchu_reg",
  "files": [
    "build/hsinchu_reg_eco3/src/rtl/hsinchu_reg.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_clock_gate.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_coef_out.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_csr.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_csr_core.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_input.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_lane.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_mov_band.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_reduce.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_ref_strip.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_reset_copy.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_rf.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_row_warp.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_solver.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_solver_mac.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_solver_program.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_solver_recip.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_sram_256x128.v",
    "build/hsinchu_reg_eco3/src/rtl/reg_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsinchu_reg_tb",
    "files": [
      "build/hsinchu_reg_eco3/src/tb/hsinchu_reg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config_race",
      "+test=texture",
      "+test=contrast",
      "+test=clamp",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=sweep_start +seed=1",
      "+test=sweep_result +seed=1",
      "+test=reset_random +seed=1",
      "+test=eco1 +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/hsinchu_reg_eco3/src/model/hsinchu.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsinchu_reg.sdc"
    ]
  },
  "goal": {
    "figure": "subframe_iterations",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
