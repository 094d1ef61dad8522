# Raster partition layout settings

# Floorplan
set tile_master raster_tile
set sram_master fakeregfile_64x64
set west_strip 20.0
set east_strip 4.32
set tile_channel 8.64
set max_tile_channel 10.0
set pair_channel 6.912
set pair_gap 3.456
set north_margin 1.08
# Keep the band between tiles and SRAMs at least 21.6 um high: at the 15.4 um that the top's
# utilization gives, its routes crowded, and repair on them strung dozens of buffers along the bus
set min_band 21.6
set top_utilization 0.5
set macro_halo 1.08
set tap_distance 20.0
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7

# Pins
set pin_order_file flow/raster_partition.pins

# Power grid: rails, M5 to M7 straps that reach the rails, the tiles and the SRAMs,
# and an M8 and M9 mesh that carries the supply from the bumps
# M5 straps every 2.592 um, as in the tile: at 10.8 um the cells between the SRAMs sat up to 5 um along
# their thin rails from the nearest strap, and the clock buffers there dropped 3%. M8 and M9 straps are
# 2 um wide, the deck's widest, since the supply reaches the SRAM row over M9 from the bump rows below.
set rail_width 0.018
set power_straps {
  M5 {0.12 0.216 2.592 0.648}
  M6 {0.288 0.32 10.8 2.7}
  M7 {0.544 0.64 21.6 5.4}
  M8 {2.0 2.0 8.0 2.0}
  M9 {2.0 2.0 8.0 2.0}
}
# Cross the SRAMs' 0.096 um supply bars with an M5 strap of each rail every 1.044 um, for twice the cuts
set sram_strap {M5 0.12 0.216 1.044 0.6}
# Give the SRAM row straps of its own on M6 and M7, joined up to the M8 mesh: each SRAM's power enters its
# M4 bars at one corner, and on the core grid's M6 and M7 alone the drop there was 5.6%.
set sram_upper_straps {M6 {0.288 0.32 3.6 0.9} M7 {0.544 0.64 4.18 0.5}}

# Package bumps: one grid for each rail, each bump a square pad on M9
# The grids sit so that each rail has a row of bumps in the band between the tiles and the SRAMs, which
# draws the most current: VDD at y = 145 um and VSS at 170 um. With VDD rows at 25, 75 and 125 um, the
# VDD drop at the SRAMs was 7.6% against 5.6% here.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origins {VDD {25.0 45.0} VSS {50.0 20.0}}
set source_step 4.0

# Scan chains by clock: chain ports scan_in[first:last] and scan_out[first:last]; chains
# 0 to 19 run through the tile row, and the last tile's outputs reach the ports
set scan_chains {clk {20 22} reg_clk {23 23}}
set tile_scan_chains {0 19}
set lockup_latch DLLx1_ASAP7_75t_R

# Placement
set place_density 0.6
set max_wire_length 150

# Clock trees: BUFx12-class cells, clock gates sized to ICGx3 SLVT, and the SRAMs clocked ahead of the
# registers
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
set clock_gate_cell ICGx3_ASAP7_75t_SL
# Give each clock gate of the core clock one copy for every tile's width of its registers, the reach of one
# buffer level below a gate
set clock_gate_span 90.0
# Register clock's lockup latch at the east edge: its chain, and its own arm of BUFx24 SLVT every 150 um on
# double-width wires. With 150 um and fed behind the root's delay, sign-off read the latch 200 to 250 ps after
# the register clock's mean, where it allows 100 ps, so the arm starts at the port.
set register_lockup_chain 23
set clock_arm_buffer BUFx24_ASAP7_75t_SL
set clock_arm_spacing 150.0
# Clock the SRAMs 60 ps ahead of the registers: with 80 ps the read data into the bin engine's return stage
# took 743 hold buffers, against 107 at the SRAM inputs, and with 40 ps the top's hold buffers grew again
set sram_clock_lead 60
# Ask 30 ps for the port registers behind clock gates: with 20 ps the L2 write-data registers came 54 ps
# after the mean once routed, and with 40 ps the gates themselves came so early that l2_rvalid missed
# setup into the bus data gate by 36 ps
set gated_port_clock_lead 30

# Most that reg_clk may arrive ahead of clk at the registers, in mean arrival at SS; the flow can delay
# reg_clk but not speed it up
set register_clock_tolerance 10

# Keep each leaf cluster within 40 um: without a bound, leaves among the SRAMs spanned 60 um, and their
# farthest registers missed the clock slew limit at TT. With the SRAM gates of release 2.0 and a bound of
# 20 um, the builder's trunk reached the far tiles through two more levels, and the tile pins came 40 ps
# later than in release 1.1.
set clock_cluster_diameter 40
set clock_tree_options {}

# Repair after the trees and after global routing
set setup_margin 10
set hold_margin 10
# Leave hold to the clock tree stage and the routed repair. The global routes' estimate read the core clock's
# tree 70 ps later than extraction did and the register clock's 35 ps later, and the 3,100 hold buffers added
# on it stayed, on crossing paths with over 100 ps of hold slack once routed.
set groute_hold_repair 0

# Global routing: capacity kept back on each layer for the detailed router, and the setup slack
# below which the run stops before detailed routing
set groute_stop_slack -200
set routing_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Timing ECO on the routed database: margins on the extracted parasitics
# Aim the top's repair at 20 ps of setup: at 5 ps it stopped at +6 ps, and sign-off read +3.6 ps on the prim_last
# input path behind seven hold buffers that the routed tree no longer needed
set eco_setup_margin 20
set eco_hold_margin 5

# Tile clock balance in the ECO: a pin whose slowest flavours still come more than the tolerance ahead of
# the latest pin at its fastest gets a buffer of its own ahead of it
set tile_clock_delay_buffer BUFx2_ASAP7_75t_R
set tile_clock_tolerance 2.0

# Spare cells: one set above each tile, in the middle of the band
set spare_cells {
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R
  inverter_0 INVx1_ASAP7_75t_R
  inverter_1 INVx1_ASAP7_75t_R
  buffer_0 BUFx2_ASAP7_75t_R
  buffer_1 BUFx2_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pattern {^spare_[0-9]+_}
