{
  "top": "kidwelly_sde",
  "files": [
    "rtl/kidwelly_sde_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/revision_tie.sv",
    "rtl/register_ring.sv",
    "rtl/video_input.sv",
    "rtl/census.sv",
    "rtl/census_align.sv",
    "rtl/acs_lane.sv",
    "rtl/acs_array.sv",
    "rtl/level_argmin.sv",
    "rtl/pointer_store.sv",
    "rtl/traceback.sv",
    "rtl/kidwelly_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kidwelly_sde_tb",
    "files": [
      "model/kidwelly_sde_model.sv",
      "tb/kidwelly_sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=settings",
      "+test=levels",
      "+test=video",
      "+test=resets",
      "+test=review",
      "+test=handshake",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4 +period_ns=14.2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kidwelly_sde_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kidwelly_sde_func.sdc"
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
