# Layout picture of one level

set design $::env(DESIGN)
source flow/settings_asap7.tcl

# Read the views and the DEF
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
if {$design eq "raster_partition"} {
  read_lef $kit_sram_lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)

# Draw the cells, macros and pins without the nets
puts "Drawing $design into $::env(IMAGE)"
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Layers/V2" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Show the signal wires of a routed layout
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Show the tile's M5 supply straps, which are its power pins; at the top the M8 and M9 mesh would hide the cells
if {$design eq "raster_tile"} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($corner) / $dbu}}]
save_image -area $area -resolution [expr {[lindex $area 2] / $::env(IMAGE_WIDTH)}] $::env(IMAGE)
exit
