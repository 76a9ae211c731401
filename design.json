{
  "top": "embrasure_rf",
  "files": [
    "rtl/rf_pkg.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_sram.sv",
    "rtl/rf_issue.sv",
    "rtl/rf_sequencer.sv",
    "rtl/rf_scoreboard.sv",
    "rtl/rf_collector.sv",
    "rtl/rf_bank_arbiter.sv",
    "rtl/rf_crossbar.sv",
    "rtl/rf_bank.sv",
    "rtl/rf_wb_port.sv",
    "rtl/rf_dispatch.sv",
    "rtl/embrasure_rf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "embrasure_rf_tb",
    "files": ["tb/rf_sram_log_pkg.sv", "tb/rf_ref_pkg.sv", "tb/fakeram_256x128.sv", "tb/embrasure_rf_tb.sv"],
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
  "spec": "doc/interface.rst",
  "model": "tb/rf_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/embrasure_rf/setup.tcl", "sdc": ["constraints/embrasure_rf_func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["SIMTight README (SIMT register file organization)"]}
}
