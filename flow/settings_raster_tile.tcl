# Raster tile layout settings

# Floorplan
set core_utilization 0.58
set core_aspect [expr {118.0 / 73.0}]
set core_margin_x 0.432
set core_margin_y 0.54
set tap_distance 20.0
set signal_layers M2-M5
set clock_layers M4-M5
set max_signal_layer M5

# Pins
set pin_order_file flow/raster_tile.pins

# Power grid: M1 and M2 rails, M5 straps that are also the supply pins
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.216
set strap_pitch 2.592
set strap_offset 0.648

# Placement
set place_density 0.66
set max_wire_length 150

# Scan chains by clock: chain ports scan_in[first:last] and scan_out[first:last]
set scan_chains {clk {0 19}}
set lockup_latch DLLx1_ASAP7_75t_R

# Clock tree: BUFx12-class cells and ICGx3 SLVT clock gates, skew bounded so that port registers stay near
# the mean arrival and the spread over all tiles' registers stays small
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 10
set clock_gate_cell ICGx3_ASAP7_75t_SL

# Repair after the tree and after global routing; the hold margin covers the few ps that flat
# timing at the top reads worse than the tile alone
set setup_margin 10
set hold_margin 15

# Global routing: capacity kept back on each layer for the detailed router, and the setup slack
# below which the run stops before detailed routing
set groute_stop_slack -200
set routing_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25}

# Timing ECO on the routed database: margins on the extracted parasitics
set eco_setup_margin 5
set eco_hold_margin 5
