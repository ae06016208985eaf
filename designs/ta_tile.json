{"top": "ta_tile",
 "files": ["rtl/ta_pkg.sv", "rtl/ta_clock_gate.sv", "rtl/ta_tile.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": {"top": "ta_tile_tb", "files": ["model/ta_model_pkg.sv", "tb/ta_tile_tb.sv"], "inc": [], "data": [], "seconds": 40,
           "plusargs": ["+test=basic"]},
 "spec": "doc/interface.rst", "model": "model/ta_model_pkg.sv", "macros": [], "platform": "asap7",
 "flow": {"config": "Makefile", "sdc": ["constraints/ta_tile.sdc"]},
 "goal": null, "lineage": {"kind": "own", "documents": []}}
