{
  "top": "slc_top",
  "files": [
    "rtl/lib/slc_icg.sv",
    "rtl/lib/slc_sync.sv",
    "rtl/lib/slc_ram_256x64.sv",
    "rtl/part/part_grid.sv",
    "rtl/part/part_walk.sv",
    "rtl/part/part_interp.sv",
    "rtl/part/part_aniso.sv",
    "rtl/part/part_ring.sv",
    "rtl/part/part_fetch.sv",
    "rtl/part/part_filter.sv",
    "rtl/part/part_blend.sv",
    "rtl/part/part_lane.sv",
    "rtl/part/slc_part.sv",
    "rtl/top/slc_recip.sv",
    "rtl/top/slc_xform.sv",
    "rtl/top/slc_grid.sv",
    "rtl/top/slc_regs.sv",
    "rtl/top/slc_sched.sv",
    "rtl/top/slc_pose.sv",
    "rtl/top/slc_prefetch.sv",
    "rtl/top/slc_pixout.sv",
    "rtl/top/slc_reset.sv",
    "rtl/top/slc_wake.sv",
    "rtl/top/slc_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "slc_tb",
    "files": [
      "tb/slc_tb_axi.sv",
      "tb/slc_tb_pixels.sv",
      "tb/slc_tb_pose.sv",
      "tb/slc_tb_regs.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=aniso",
      "+test=stalls +seed=3",
      "+test=roll10,roll15",
      "+test=lastrows",
      "+test=limits,yaw_step",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_reg,reset_near",
      "+test=reset_gated",
      "+test=regs",
      "+test=sched_adjacent,sched_lead,sched_lines"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "slc_part"
  ],
  "flow": {
    "config": "flow/slc_top/config.mk",
    "sdc": [
      "flow/sdc/slc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/slc_model/__init__.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
