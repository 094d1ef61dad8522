# Timing ECO on the routed database

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Balance the tiles' clock pins on the extracted parasitics at SS: give each tile's own leaf clock buffer the
# threshold voltage that brings its pin nearest the latest pin
# Every register of a tile follows its pin, so the spread of the pins adds straight to the skew across the
# tiles. A swap of flavour keeps the cell's footprint and pins, so no wire moves.
if {[info exists tile_master]} {
  extract_parasitics -ext_model_file $kit_extraction_rules
  write_spef $stage_dir/balance.spef
  foreach corner $kit_corners {
    read_spef -corner $corner $stage_dir/balance.spef
  }
  report_tile_clocks
  set tile_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tile_master"] \
    -filter "direction == input && is_clock"]
  set drivers {}
  foreach pin $tile_clock_pins {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      error "the clock net of [get_full_name $pin] has other loads than the tile"
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set inst [$block findInst [get_full_name $driver]]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> family flavour]} {
      error "no threshold voltage flavour in the tile clock driver [get_full_name $driver]"
    }
    lappend drivers $pin $inst $family
  }

  # Repeat the choice, since each swap moves the load on the buffers above and so the other pins a
  # little, never past the latest pin, and keep the pass with the least spread
  set best_spread 1e9
  for {set pass 1} {$pass <= 3} {incr pass} {
    set latest [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins {clock_arrival $pin SS}]]
    foreach {pin inst family} $drivers {
      set choice [$inst getMaster]
      set choice_lag [expr {$latest - [clock_arrival $pin SS]}]
      foreach flavour {SL L R} {
        $inst swapMaster [[ord::get_db] findMaster $family$flavour]
        set lag [expr {$latest - [clock_arrival $pin SS]}]
        if {$lag >= -0.5 && ($choice_lag < -0.5 || $lag < $choice_lag)} {
          set choice [$inst getMaster]
          set choice_lag $lag
        }
      }
      $inst swapMaster $choice
    }
    set arrivals [lmap pin $tile_clock_pins {clock_arrival $pin SS}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "Tile clock balance, pass %d: spread %.1f ps at SS" $pass $spread]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_masters [lmap {pin inst family} $drivers {$inst getMaster}]
    }
  }
  foreach {pin inst family} $drivers master $best_masters {
    $inst swapMaster $master
  }
  foreach {pin inst family} $drivers {
    puts [format "Tile clock pin %s: driver %s %s, %.1f ps at SS" [get_full_name $pin] [$inst getName] \
      [[$inst getMaster] getName] [clock_arrival $pin SS]]
  }
  report_tile_clocks
}

# Repair the last setup and hold misses on extracted parasitics, and route each round's changes
source $::env(ROUTED_REPAIR)

# Check the routing that the rounds left
detailed_route -check_only -output_drc $stage_dir/drc.rpt -verbose 1
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations $violations after the ECO"
if {$violations > 0} {
  error "the ECO left $violations routing violations, see $stage_dir/drc.rpt"
}

write_db $stage_dir/$design.odb

# Report timing on the ECO's extraction
extract_parasitics -ext_model_file $kit_extraction_rules
report_stage
report_corner_paths 5
