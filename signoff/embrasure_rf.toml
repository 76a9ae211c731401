include = "signoff/embrasure_rf.limits.toml"
design = "eco/1.1/design.json"

# release 1.1, built by make eco11 in a copy of the release 1.0 sources with the change of eco/1.1 applied
[files]
synth = "build/eco11/build/syn/embrasure_rf.v"
def = "build/eco11/build/pnr/final.def"
gds = "build/eco11/build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco11/constraints/embrasure_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco11/constraints/embrasure_rf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco11/tb/rf_sram_log_pkg.sv", "build/eco11/tb/fakeram_256x128.sv"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop to a scan flop, stitches 16 chains by location after the first placement and relinks them along the clock tree before hold repair"

# half of the 3% shared with the GPU top, whose grid to the M9 pins takes the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# release 1.1 is a change on the release 1.0 layout, rebuilt from its commit by make start. Its logic is
# on new cells on free sites, because on the spare gates it missed the clock. Every start cell keeps its
# master and place, and M8, M9 and their vias, which hold the supply grid, are unchanged
[frozen]
start = "build/start/build/pnr/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# views of the release, committed by make release_views, against those just built
[[rebuilt]]
committed = "releases/1.1/embrasure_rf.lef"
built = "build/eco11/build/views/embrasure_rf.lef"

[[rebuilt]]
committed = "releases/1.1/embrasure_rf_ss.lib"
built = "build/eco11/build/views/embrasure_rf_ss.lib"

[[rebuilt]]
committed = "releases/1.1/embrasure_rf_ff.lib"
built = "build/eco11/build/views/embrasure_rf_ff.lib"

[[rebuilt]]
committed = "releases/1.1/embrasure_rf.sdc"
built = "build/eco11/build/views/embrasure_rf.sdc"

[[rebuilt]]
committed = "releases/1.1/embrasure_rf_ff.sdc"
built = "build/eco11/build/views/embrasure_rf_ff.sdc"
