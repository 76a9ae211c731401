include = "signoff/embrasure_rf.limits.toml"
name = "embrasure_rf-compact"
design = "design.json"

[files]
synth = "build/syn/embrasure_rf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/embrasure_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/embrasure_rf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/rf_sram_log_pkg.sv", "tb/fakeram_256x128.sv"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop to a scan flop, stitches 16 chains by location after the first placement and relinks them along the clock tree before hold repair"

# the 1 GHz grade: one clock of 1,000 ps, and the design file's clock with it
[[goal]]
figure = "period_ns"
max = 1.0

# release 1.1's draw on the workload, so that the top's supply and power budget serve this part too
[[goal]]
figure = "power_mw"
max = 71.9

# half of the 3% shared with the GPU top, whose grid to the M9 pins takes the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# 85% of the outline of releases 1.0 to 2.2 (44,240 um2)
[[goal]]
figure = "die_area_um2"
max = 37604

# views of release 3.0, committed by make release_views, against those just built
[[rebuilt]]
committed = "releases/3.0/embrasure_rf.lef"
built = "build/views/embrasure_rf.lef"

[[rebuilt]]
committed = "releases/3.0/embrasure_rf_ss.lib"
built = "build/views/embrasure_rf_ss.lib"

[[rebuilt]]
committed = "releases/3.0/embrasure_rf_ff.lib"
built = "build/views/embrasure_rf_ff.lib"

[[rebuilt]]
committed = "releases/3.0/embrasure_rf.sdc"
built = "build/views/embrasure_rf.sdc"

[[rebuilt]]
committed = "releases/3.0/embrasure_rf_ff.sdc"
built = "build/views/embrasure_rf_ff.sdc"
