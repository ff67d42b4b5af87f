{
  "top": "kidwelly_sde",
  "files": [
    "release_1_1/rtl/kidwelly_sde_pkg.sv",
    "release_1_1/rtl/clock_gate.sv",
    "release_1_1/rtl/synchronizer.sv",
    "release_1_1/rtl/reset_synchronizer.sv",
    "release_1_1/rtl/sram_512x32.sv",
    "release_1_1/rtl/register_ring.sv",
    "release_1_1/rtl/video_input.sv",
    "release_1_1/rtl/census.sv",
    "release_1_1/rtl/census_align.sv",
    "release_1_1/rtl/acs_lane.sv",
    "release_1_1/rtl/acs_array.sv",
    "release_1_1/rtl/level_argmin.sv",
    "release_1_1/rtl/pointer_store.sv",
    "release_1_1/rtl/traceback.sv",
    "release_1_1/rtl/kidwelly_sde.sv"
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
      "release_1_1/model/kidwelly_sde_model.sv",
      "release_1_1/tb/kidwelly_sde_tb.sv"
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
  "model": "release_1_1/model/kidwelly_sde_model.sv",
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
