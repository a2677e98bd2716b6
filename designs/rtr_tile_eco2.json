{
  "top": "rtr_tile",
  "files": ["build/eco2/rtl/rtr_pkg.sv", "build/eco2/rtl/lib/*.sv", "build/eco2/rtl/part/*.sv", "build/eco2/rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tbase_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tbase_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rtr_tile_tb",
    "files": ["model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv"],
    "inc": ["build/eco2/tb", "tests/cases"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=replica",
      "+test=ecc",
      "+test=collide",
      "+test=backpressure",
      "+test=route",
      "+test=notify",
      "+test=tbase",
      "+test=wrap",
      "+test=reset",
      "+test=candidates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtr_model_pkg.sv",
  "macros": ["rtr_part", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rtr_tile/config.mk", "sdc": ["constraints/rtr_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
