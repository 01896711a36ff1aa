{
  "top": "sterna_csc",
  "files": [
    "rtl/csc_pkg.sv",
    "rtl/csc_clock_gate.sv",
    "rtl/csc_sync.sv",
    "rtl/csc_reset_sync.sv",
    "rtl/csc_cordic.sv",
    "rtl/csc_coord.sv",
    "rtl/csc_sram.sv",
    "rtl/csc_fetch.sv",
    "rtl/csc_bilinear.sv",
    "rtl/csc_velocity.sv",
    "rtl/csc_patch_writer.sv",
    "rtl/csc_buffer_ctrl.sv",
    "rtl/csc_core_regs.sv",
    "rtl/csc_apb_regs.sv",
    "rtl/csc_mbist.sv",
    "rtl/sterna_csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sterna_csc_tb",
    "files": [
      "tb/sterna_csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=edges",
      "+test=velocity +seed=3",
      "+test=framing",
      "+test=framing_beats",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=7",
      "+test=both_resets +seed=11",
      "+test=mbist",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
