{
  "top": "rtr_part",
  "files": ["build/eco2/rtl/rtr_pkg.sv", "build/eco2/rtl/lib/*.sv", "build/eco2/rtl/part/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rtr_tile_tb",
    "files": ["build/eco2/rtl/tile/*.sv", "model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv"],
    "inc": ["build/eco2/tb", "tests/cases"],
    "data": [],
    "instance": "dut.u_part0",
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
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rtr_part/config.mk", "sdc": ["constraints/rtr_part.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
