{
  "top": "hsinchu_reg",
  "files": [
    "rtl/hsinchu_reg.v",
    "rtl/reg_clock_gate.v",
    "rtl/reg_coef_out.v",
    "rtl/reg_csr.v",
    "rtl/reg_csr_core.v",
    "rtl/reg_input.v",
    "rtl/reg_lane.v",
    "rtl/reg_mov_band.v",
    "rtl/reg_reduce.v",
    "rtl/reg_ref_strip.v",
    "rtl/reg_reset_copy.v",
    "rtl/reg_rf.v",
    "rtl/reg_row_warp.v",
    "rtl/reg_solver.v",
    "rtl/reg_solver_mac.v",
    "rtl/reg_solver_program.v",
    "rtl/reg_solver_recip.v",
    "rtl/reg_sram_256x128.v",
    "rtl/reg_sync.v"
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
      "tb/hsinchu_reg_tb.sv"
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
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsinchu.py",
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
