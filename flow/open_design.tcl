# Open a design for one layout stage

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(FLOW_THREADS)
source flow/settings_asap7.tcl
source flow/settings_$design.tcl
file mkdir $stage_dir

# Read views of the hardened tile at the top, from the folder that TILE_VIEWS names
# The SRAM's one view serves every corner.
set block_lefs {}
set block_libs {}
foreach corner $kit_corners {
  dict set block_libs $corner {}
  if {$design eq "raster_partition"} {
    dict set block_libs $corner [list $kit_sram_lib $::env(TILE_VIEWS)/raster_tile_[dict get $kit_corner_names $corner].lib]
  }
}
if {$design eq "raster_partition"} {
  lappend block_lefs $kit_sram_lef $::env(TILE_VIEWS)/raster_tile.lef
}

# Read the previous checkpoint, or the netlist at the first stage
if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
  puts "Reading checkpoint $::env(STAGE_IN)"
  read_db $::env(STAGE_IN)
} else {
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs { read_lef $lef }
  foreach lef $block_lefs { read_lef $lef }
}
if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    foreach lib [concat [kit_libs $corner] [dict get $block_libs $corner]] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat $kit_corner_libs [dict get $block_libs $kit_corner]] { read_liberty $lib }
}
if {![info exists ::env(STAGE_IN)] || $::env(STAGE_IN) eq ""} {
  puts "Reading netlist $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the SDC, and stop on a constraint that names no object, since it would silently time nothing
# The SDC gives uncertainty and derates, and propagated clocks once a stage has set ::clock_tree_built.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {[regexp {not found} $sdc_messages]} {
    error "a constraint in $::env(SDC) matches nothing"
  }
}

# Time at the stage's corners
read_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use

# Set the routing layers once the floorplan has tracks
if {[$block getTrackGrids] ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
