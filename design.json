{
  "top": "fpr",
  "files": [
    "rtl/fpr_pkg.sv",
    "rtl/fpr_clock_gate.sv",
    "rtl/fpr_tile_bank.sv",
    "rtl/fpr_tile_lane.sv",
    "rtl/fpr_tile.sv",
    "rtl/fpr_sync.sv",
    "rtl/fpr_reset_sync.sv",
    "rtl/fpr_tap.sv",
    "rtl/fpr_mbist.sv",
    "rtl/fpr_regfile_64x64.sv",
    "rtl/fpr_ram_64x256.sv",
    "rtl/fpr_ram_128x64.sv",
    "rtl/fpr_host_input.sv",
    "rtl/fpr_host_output.sv",
    "rtl/fpr_scheduler.sv",
    "rtl/fpr_value_store.sv",
    "rtl/fpr_program_store.sv",
    "rtl/fpr_collect.sv",
    "rtl/fpr_result_engine.sv",
    "rtl/fpr_status.sv",
    "rtl/fpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpr_tb",
    "files": [
      "tb/fpr_sram_faults_pkg.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/fakeram7_64x256.sv",
      "tb/fakeram7_128x64.sv",
      "model/fpr_model_pkg.sv",
      "tb/fpr_tb_pkg.sv",
      "tb/fpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=programs",
      "+test=write_resolve",
      "+test=backpressure",
      "+test=rewrite",
      "+test=bist",
      "+test=faults",
      "+test=resets",
      "+test=tap_crossing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fpr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fpr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evaluations_per_cycle",
    "claimed": 128.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
