{
  "top": "seimas_fdc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "seimas_fdc_tb",
    "files": ["tb/seimas_fdc_tb_pkg.sv", "tb/seimas_fdc_tb_ahb.sv", "tb/seimas_fdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=backpressure +seed=3",
      "+test=enable",
      "+test=core_reset +seed=5",
      "+test=fab_reset +seed=6",
      "+test=both_resets +seed=7 +verilator+rand+reset+2",
      "+test=framing",
      "+test=ahb",
      "+test=numerics",
      "+test=reset_handshake +seed=11",
      "+test=short_sets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdc_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/seimas_fdc.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 4438},
  "lineage": {"kind": "own", "documents": []}
}
