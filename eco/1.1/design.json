{
  "top": "embrasure_rf",
  "files": [
    "build/eco11/rtl/rf_pkg.sv",
    "build/eco11/rtl/rf_clock_gate.sv",
    "build/eco11/rtl/rf_sram.sv",
    "build/eco11/rtl/rf_issue.sv",
    "build/eco11/rtl/rf_sequencer.sv",
    "build/eco11/rtl/rf_scoreboard.sv",
    "build/eco11/rtl/rf_collector.sv",
    "build/eco11/rtl/rf_bank_arbiter.sv",
    "build/eco11/rtl/rf_crossbar.sv",
    "build/eco11/rtl/rf_bank.sv",
    "build/eco11/rtl/rf_wb_port.sv",
    "build/eco11/rtl/rf_dispatch.sv",
    "build/eco11/rtl/embrasure_rf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "embrasure_rf_tb",
    "files": ["build/eco11/tb/rf_sram_log_pkg.sv", "build/eco11/tb/rf_ref_pkg.sv", "build/eco11/tb/fakeram_256x128.sv", "build/eco11/tb/embrasure_rf_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=hazards +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=errors +seed=5",
      "+test=config +seed=6",
      "+test=config +seed=7",
      "+test=reset +seed=8",
      "+test=reset +seed=9",
      "+test=peak +seed=10",
      "+test=workload +seed=11",
      "+test=findings +seed=12"
    ]
  },
  "spec": "build/eco11/doc/interface.rst",
  "model": "build/eco11/tb/rf_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "build/eco11/flow/embrasure_rf/setup.tcl", "sdc": ["build/eco11/constraints/embrasure_rf_func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["SIMTight README (SIMT register file organization)"]}
}
