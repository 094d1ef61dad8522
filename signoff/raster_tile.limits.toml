# Raster tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the core that 58% utilization gives the scan-size cell area, with its ring
[[goal]]
figure = "die_area_um2"
max = 10758
