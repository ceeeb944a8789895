# CSI predictor, flat level csip: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.16257

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.16257
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, functional mode
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one snapshot every 6,144 cycles at four lanes, scaling with the lane count
[[goal]]
figure = "slot_lane_cycles"
value = "bench_slot_cycles * bench_lanes"
max = 24576

# Outline at RTL freeze: 1.4 : 1 at 56% starting utilization of the frozen netlist
# with its 24 macros (die 274.97 um x 196.56 um); the die may not grow
[[goal]]
figure = "die_area_um2"
max = 54050
