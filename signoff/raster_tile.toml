# Raster tile sign-off
include = "signoff/raster_tile.limits.toml"
design = "designs/raster_tile.json"
patience = 3

[files]
synth = "build/raster_tile/synth/raster_tile.v"
def = "build/raster_tile/final/raster_tile.def"
gds = "build/raster_tile/final/raster_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/raster_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_tile.sdc"]

# Tile port budgets, derived in the tile's constraints from the top's timing
# Primitive chain
[[timing.port]]
name = "chain_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.67]

# Tile buffer
[[timing.port]]
name = "buf_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.60]

# Status
[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "tile_idle"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

# Reset, tile number and scan enable
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "tile_id"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]

# Scan chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 2.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# Lockup latches at the ends of the scan chains, added by the scan stitching
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that leaves a tile or crosses between clock trees ends on a negative-level latch, which holds scan_out for half a period so that the next chain's first flop captures it on the following edge"
