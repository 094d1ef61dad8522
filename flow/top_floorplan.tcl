# Raster partition floorplan

source flow/open_design.tcl
source flow/floorplan_tools.tcl

# Find the tiles and order them along the primitive chain, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles $inst }
}
set next_tile {}
set has_west_neighbour {}
foreach tile $tiles {
  set found [trace_to_block [$tile findITerm chain_out_valid] $tile_master chain_in_valid 2]
  if {$found ne ""} {
    dict set next_tile $tile [lindex $found 0]
    dict set has_west_neighbour [lindex $found 0] 1
  }
}
set first [lmap tile $tiles {expr {[dict exists $has_west_neighbour $tile] ? [continue] : $tile}}]
if {[llength $first] != 1} { error "the chain has [llength $first] heads, not one" }
set row [lindex $first 0]
while {[dict exists $next_tile [lindex $row end]]} {
  lappend row [dict get $next_tile [lindex $row end]]
}
if {[llength $row] != [llength $tiles]} { error "the chain reaches [llength $row] of [llength $tiles] tiles" }
set tile_count [llength $row]
puts "Tile order: [lmap tile $row {$tile getName}]"

# Find each SRAM's tile, its surface and its word from the read data it returns
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set found [trace_to_block [$inst findITerm rdata_out\[0\]] $tile_master {buf_*_rdata*} 3]
  if {$found eq ""} {
    set found [trace_to_block [$inst findITerm wdata_in\[0\]] $tile_master {buf_*_wdata*} 3]
  }
  if {![regexp {^buf_(ds|col)_[rw]data\[(\d+)\]$} [lindex $found 1] -> surface bit]} {
    error "SRAM [$inst getName] reaches no tile buffer pin"
  }
  set word [expr {$bit < 64 ? "upper" : "lower"}]
  set index [lsearch -exact $row [lindex $found 0]]
  if {[dict exists $srams $index $surface $word]} {
    error "SRAMs [[dict get $srams $index $surface $word] getName] and [$inst getName] both hold $surface $word of tile $index"
  }
  dict set srams $index $surface $word $inst
}
if {[dict size $srams] != $tile_count} { error "SRAMs serve [dict size $srams] of $tile_count tiles" }

# Measure the macros
set dbu [$tech getDbUnitsPerMicron]
set tile_width [expr {double([[[lindex $row 0] getMaster] getWidth]) / $dbu}]
set tile_height [expr {double([[[lindex $row 0] getMaster] getHeight]) / $dbu}]
set sram_lib [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_lib getWidth]) / $dbu}]
set sram_height [expr {double([$sram_lib getHeight]) / $dbu}]
set tile_pitch [expr {$tile_width + $tile_channel}]
set west_strip [expr {$kit_block_grid * ceil($west_strip / $kit_block_grid - 1e-9)}]
set group_width [expr {4 * $sram_width + 2 * $pair_channel + $pair_gap}]
if {$group_width > $tile_pitch} { error "an SRAM group of $group_width um is wider than a tile pitch" }

# Size the die: tiles along the south edge, SRAMs along the north edge, and a
# band between them high enough for the top's cells
lassign [scan_sized_area] cell_area flop_count
set die_width [expr {$west_strip + $tile_count * $tile_pitch - $tile_channel + $east_strip}]
set fixed_height [expr {$tile_height + $sram_height + $north_margin}]
set macro_area [expr {$tile_count * ($tile_width * $tile_height + 4 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo))}]
set channel_area [expr {($tile_count - 1) * $tile_channel * $tile_height}]
set band [expr {($cell_area / $top_utilization + $macro_area + $channel_area) / $die_width - $fixed_height}]
set band [expr {max($band, $min_band)}]
set sram_y [expr {ceil(($tile_height + $band) / 2.16) * 2.16}]
set die_height [expr {$kit_row_height * ceil(($sram_y + $sram_height + $north_margin) / $kit_row_height)}]
puts [format "Top cells %.1f um2 with %d flops at scan size" $cell_area $flop_count]
puts [format "Die %.3f x %.3f um (%.2f:1), band %.2f um, tiles %.3f x %.3f um at a pitch of %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$sram_y - $tile_height}] $tile_width $tile_height $tile_pitch]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source flow/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the tiles west to east along the south edge
set index 0
foreach tile $row {
  set x [expr {$west_strip + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x 0] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}

# Place each tile's SRAMs above it, in mirrored pairs whose pins face a shared channel
for {set index 0} {$index < $tile_count} {incr index} {
  set x [snap_down [expr {$west_strip + $index * $tile_pitch + ($tile_width - $group_width) / 2}] $kit_block_grid]
  foreach surface {ds col} {
    foreach word {upper lower} orientation {MY R0} {
      set sram [dict get $srams $index $surface $word]
      place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation -exact
      $sram setPlacementStatus FIRM
      set x [expr {$x + $sram_width + ($word eq "upper" ? $pair_channel : $pair_gap)}]
    }
  }
}

# Cut the rows around the macros and remove those in the channels between the
# tiles, which carry only the chain wires
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set removed 0
for {set index 1} {$index < $tile_count} {incr index} {
  set west_tile [[lindex $row [expr {$index - 1}]] getBBox]
  set east_tile [[lindex $row $index] getBBox]
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box xMin] >= [$west_tile xMax] && [$box xMax] <= [$east_tile xMin] && [$box yMax] <= [$west_tile yMax]} {
      odb::dbRow_destroy $site_row
      incr removed
    }
  }
  odb::dbBlockage_create $block [$west_tile xMax] 0 [$east_tile xMin] [$west_tile yMax]
}
puts "Removed $removed row pieces from [expr {$tile_count - 1}] channels"

# Place taps, also as end caps so that short rows keep a tap at each end
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_dir/$design.odb
