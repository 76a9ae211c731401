# embrasure_rf: limits from the specification
kind = "block"
kit = "asap7"

# planned size is 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# functional port budgets
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["alu_wb_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["ls_wb_*"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["opr_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload throughput, component operations per cycle
[[goal]]
figure = "bench_ops_per_cycle"
min = 0.6

# outline frozen with the RTL: 296.298 x 149.310 um, from 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44241
