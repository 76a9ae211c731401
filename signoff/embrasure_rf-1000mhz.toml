include = "signoff/embrasure_rf.limits.toml"
name = "embrasure_rf-1000mhz"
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

# the speed grade: one clock of 1,000 ps, and the design file's clock with it
[[goal]]
figure = "period_ns"
max = 1.0

# release 1.1's draw on the workload, so that one supply, IR share and power budget of the top serve both parts
[[goal]]
figure = "power_mw"
max = 71.9

# half of the 3% shared with the GPU top, whose grid to the M9 pins takes the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# the abstract of the 850 MHz block, which the grade must equal byte for byte (outline, signal and supply
# pins, obstructions), so that one top floorplan takes either part
[[rebuilt]]
committed = "releases/1.1/embrasure_rf.lef"
built = "build/views/embrasure_rf.lef"

# views of release 2.2, committed by make release_views, against those just built
[[rebuilt]]
committed = "releases/2.2/embrasure_rf.lef"
built = "build/views/embrasure_rf.lef"

[[rebuilt]]
committed = "releases/2.2/embrasure_rf_ss.lib"
built = "build/views/embrasure_rf_ss.lib"

[[rebuilt]]
committed = "releases/2.2/embrasure_rf_ff.lib"
built = "build/views/embrasure_rf_ff.lib"

[[rebuilt]]
committed = "releases/2.2/embrasure_rf.sdc"
built = "build/views/embrasure_rf.sdc"

[[rebuilt]]
committed = "releases/2.2/embrasure_rf_ff.sdc"
built = "build/views/embrasure_rf_ff.sdc"
