# Seimas-FDC slice, both revisions: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks: scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets: functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.125]

# Drivers and loads: every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: one block in at most 4,608 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 4608

# Outline fixed at RTL freeze: die 134.244 x 173.070 um at 52% starting
# utilization of the frozen base netlist; revision final keeps it
[[goal]]
figure = "die_area_um2"
max = 23234
