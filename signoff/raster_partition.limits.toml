# Raster partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.2

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register clock, divided from the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Primitive input
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# L2 master, AXI4
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Registers, AXI4-Lite on the register clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Fill rate and colour resolve, from the workload run
[[goal]]
figure = "bench_fragments_per_cycle"
min = 46.0

[[goal]]
figure = "bench_resolve_cycles"
max = 384

# Outline at RTL freeze: twelve tiles at 58% utilization in one row, channels of at most 10 um, SRAMs along the north edge
[[goal]]
figure = "die_area_um2"
max = 200670
