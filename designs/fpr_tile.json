{
  "top": "fpr_tile",
  "files": ["rtl/fpr_clock_gate.sv", "rtl/fpr_tile_lane.sv", "rtl/fpr_tile_bank.sv", "rtl/fpr_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fpr_tile_tb",
    "files": ["model/fpr_model_pkg.sv", "tb/fpr_tb_pkg.sv", "tb/fpr_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=indices", "+test=reset", "+test=selects", "+test=random +seed=1",
                 "+test=random +seed=2"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fpr_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fpr_tile/func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
