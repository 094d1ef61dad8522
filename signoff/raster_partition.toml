# Raster partition sign-off
# The bump feed points of the power grid come from the layout, which writes them (make power-sources)
include = ["signoff/raster_partition.limits.toml", "signoff/raster_partition.power.toml"]
design = "design.json"
patience = 4

# The chip's clock controller divides reg_clk from clk, with aligned rising edges, and the SDC times the two
# together, so paths between them are synchronous
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/raster_partition/synth/raster_partition.v"
def = "build/raster_partition/final/raster_partition.def"
gds = "build/raster_partition/final/raster_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/raster_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_partition.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

# The routed tile's views; an early run on the placed top names the placed tile's abstract instead,
# with -D tile_views=build/raster_tile/abstract
[vars]
tile_views = "build/raster_tile/views"

[[macro]]
name = "raster_tile"
lef = "$tile_views/raster_tile.lef"
gds = "build/raster_tile/final/raster_tile.gds"
lib = { slow = "$tile_views/raster_tile_slow.lib", typical = "$tile_views/raster_tile_typical.lib", fast = "$tile_views/raster_tile_fast.lib" }

# Interfaces in the shift mode, with the functional budgets
[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Resets, with the budget of their interface
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]

# Scan chains, a quarter of the period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# The committed feed points are the ones that the power grid stage writes
[[rebuilt]]
committed = "signoff/raster_partition.power.toml"
built = "build/raster_partition/pdn/power_sources.toml"

# Lockup latches at the ends of the scan chains, added by the scan stitching
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that leaves a tile or crosses between clock trees ends on a negative-level latch, which holds scan_out for half a period so that the next chain's first flop captures it on the following edge"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]", "l2_araddr[6]", "l2_araddr[7]",
         "l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]", "l2_awaddr[4]", "l2_awaddr[5]", "l2_awaddr[6]", "l2_awaddr[7]"]
reason = "every L2 burst moves one bin row from a base and pitch that are multiples of 256 bytes, so it starts on a 256-byte boundary"

[[allow]]
what = "constant_output"
names = ["l2_arlen", "l2_awlen"]
reason = "every L2 burst is one bin row of eight beats, so both lengths are always 7"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "the registers are whole 32-bit words, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["l2_bresp[0]", "l2_rresp[0]"]
reason = "a response fails a command when it is neither OKAY nor EXOKAY, which bit 1 alone tells"

[[allow]]
what = "unread_input"
names = ["l2_rlast"]
reason = "every read burst is eight beats long, and the bin engine counts them itself"

# Power of release 2.0, with every SRAM clock pin gated by its own access: 277.2 mW expected at TT on the
# workload, with room for a top placed, clocked and repaired again
[[goal]]
figure = "power_mw"
max = 285
