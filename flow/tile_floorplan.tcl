# Raster tile floorplan

source flow/open_design.tcl
source flow/floorplan_tools.tcl

# Sum the cell area, each flop counted at the size of its scan twin
lassign [scan_sized_area] cell_area flop_count
puts [format "Cell area %.1f um2 with %d flops at scan size" $cell_area $flop_count]

# Size the core for the target utilization at the planned aspect, on the block grid
set core_area [expr {$cell_area / $core_utilization}]
set core_width [expr {$kit_block_grid * round(sqrt($core_area / $core_aspect) / $kit_block_grid)}]
set core_height [expr {$kit_row_height * round($core_area / $core_width / $kit_row_height)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place taps, also as end caps so that short rows keep a tap at each end
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

write_db $stage_dir/$design.odb
