# Timing ECO on the routed database

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Balance the tiles' clock pins on the extracted parasitics at SS by the threshold-voltage flavours of the
# buffers that serve one tile pin alone
# Every register of a tile follows its pin, so the spread of the pins adds straight to the skew across the
# tiles. A swap of flavour keeps the cell's footprint and pins, so no wire moves.
if {[info exists tile_master]} {
  extract_parasitics -ext_model_file $kit_extraction_rules
  write_spef $stage_dir/balance.spef
  foreach corner $kit_corners {
    read_spef -corner $corner $stage_dir/balance.spef
  }
  report_tile_clocks

  # Find each pin's own buffers: the chain up from the pin while a buffer drives nothing else
  set tile_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tile_master"] \
    -filter "direction == input && is_clock"]
  set chains {}
  foreach pin $tile_clock_pins {
    set chain {}
    set net [get_nets -of_objects $pin]
    while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set inst [$block findInst [get_full_name $driver]]
      if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> family]} { break }
      lappend chain $inst $family
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    if {![llength $chain]} { error "no buffer serves [get_full_name $pin] alone" }
    lappend chains $pin $chain
  }

  # Measure the arrival that every mix of flavours on each chain gives, then pick the mix of each pin
  # nearest a common target, with the target that leaves the least spread; repeat, since each swap moves
  # the load on the buffers above and so the other pins a little, and keep the best pass
  proc flavour_mixes {count} {
    if {$count == 0} { return {{}} }
    set mixes {}
    foreach mix [flavour_mixes [expr {$count - 1}]] {
      foreach flavour {SL L R} { lappend mixes [concat $mix $flavour] }
    }
    return $mixes
  }
  set best_spread 1e9
  for {set pass 1} {$pass <= 3} {incr pass} {
    set reach {}
    foreach {pin chain} $chains {
      set kept [lmap {inst family} $chain {$inst getMaster}]
      set options {}
      foreach mix [flavour_mixes [expr {[llength $chain] / 2}]] {
        foreach {inst family} $chain flavour $mix {
          $inst swapMaster [[ord::get_db] findMaster $family$flavour]
        }
        lappend options [clock_arrival $pin SS] $mix
      }
      foreach {inst family} $chain master $kept {
        $inst swapMaster $master
      }
      lappend reach $options
    }
    set plan_spread 1e9
    foreach options $reach {
      foreach {target mix} $options {
        set picks {}
        set chosen {}
        foreach pin_options $reach {
          set pick_arrival 0
          set pick_mix {}
          set pick_distance 1e9
          foreach {arrival option} $pin_options {
            if {abs($arrival - $target) < $pick_distance} {
              set pick_distance [expr {abs($arrival - $target)}]
              set pick_arrival $arrival
              set pick_mix $option
            }
          }
          lappend picks $pick_arrival
          lappend chosen $pick_mix
        }
        set spread [expr {[tcl::mathfunc::max {*}$picks] - [tcl::mathfunc::min {*}$picks]}]
        if {$spread < $plan_spread} {
          set plan_spread $spread
          set plan $chosen
        }
      }
    }
    foreach {pin chain} $chains mix $plan {
      foreach {inst family} $chain flavour $mix {
        $inst swapMaster [[ord::get_db] findMaster $family$flavour]
      }
    }
    set arrivals [lmap pin $tile_clock_pins {clock_arrival $pin SS}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "Tile clock balance, pass %d: spread %.1f ps at SS" $pass $spread]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_masters [concat {*}[lmap {pin chain} $chains {lmap {inst family} $chain {$inst getMaster}}]]
    }
  }
  set insts [concat {*}[lmap {pin chain} $chains {lmap {inst family} $chain {set inst}}]]
  foreach inst $insts master $best_masters {
    $inst swapMaster $master
  }
  foreach {pin chain} $chains {
    puts [format "Tile clock pin %s: %s, %.1f ps at SS" [get_full_name $pin] \
      [join [lmap {inst family} $chain {[$inst getMaster] getName}] " after "] [clock_arrival $pin SS]]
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
