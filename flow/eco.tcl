# Timing ECO on the routed database

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Balance the tiles' clock pins on the extracted parasitics at SS by the threshold-voltage flavours of the
# buffers that serve tile pins alone
# Every register of a tile follows its pin, so the spread of the pins adds straight to the skew across the
# tiles. A swap of flavour keeps the cell's footprint and pins, so no wire moves. A buffer whose loads are
# all tile pins or such buffers moves no top register, and the tree often shares one between two tiles.
if {[info exists tile_master]} {
  proc read_extraction {} {
    global kit_extraction_rules kit_corners stage_dir
    extract_parasitics -ext_model_file $kit_extraction_rules
    write_spef $stage_dir/balance.spef
    foreach corner $kit_corners {
      read_spef -corner $corner $stage_dir/balance.spef
    }
  }
  read_extraction
  report_tile_clocks
  set tile_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tile_master"] \
    -filter "direction == input && is_clock"]

  proc flavour_family {cell} {
    if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> family]} { return "" }
    return $family
  }

  # List the flavour options of a run of buffers: the first ones RVT, the next LVT and the rest SLVT
  proc run_options {count} {
    set options {}
    for {set slow 0} {$slow <= $count} {incr slow} {
      for {set middle 0} {$slow + $middle <= $count} {incr middle} {
        lappend options [concat [lrepeat $slow R] [lrepeat $middle L] [lrepeat [expr {$count - $slow - $middle}] SL]]
      }
    }
    return $options
  }

  # Return the earliest and the latest arrival that any option of a group gives
  proc group_earliest {measured} {
    return [tcl::mathfunc::min {*}[concat {*}[lmap {option arrivals} $measured {set arrivals}]]]
  }
  proc group_latest {measured} {
    return [tcl::mathfunc::max {*}[concat {*}[lmap {option arrivals} $measured {set arrivals}]]]
  }

  # Measure the groups of pin-serving buffers under every option of their flavours
  # A group is every such buffer under one topmost buffer, in runs that serve the same pins, and its options
  # are the product of its runs' options. The results go to ::group_pins, ::group_options (each option with
  # the pins' arrivals) and ::group_buffers (the instances and their families), all by the topmost buffer.
  proc measure_tile_clock_groups {pins} {
    global tile_master
    set block [ord::get_db_block]

    # Find the buffers that serve tile pins alone, from the pins up, with the pins below each
    set pins_below {}
    set frontier [lmap pin $pins {get_nets -of_objects $pin}]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { continue }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $pins_below $name] || [flavour_family $cell] eq ""} { continue }
        set below {}
        set served 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          if {[get_property $load_cell ref_name] eq $tile_master} {
            lappend below [get_full_name $load]
          } elseif {[dict exists $pins_below [get_full_name $load_cell]]} {
            lappend below {*}[dict get $pins_below [get_full_name $load_cell]]
          } else {
            set served 0
            break
          }
        }
        if {!$served} { continue }
        dict set pins_below $name [lsort $below]
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      }
      set frontier $next
    }

    # Group the buffers under their topmost one
    set ::group_pins {}
    dict for {name below} $pins_below {
      set root $name
      while 1 {
        set input_net [get_nets -of_objects [get_pins -of_objects [get_cells $root] -filter "direction == input"]]
        set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
        if {![llength $driver] || ![dict exists $pins_below [get_full_name [get_cells -of_objects $driver]]]} { break }
        set root [get_full_name [get_cells -of_objects $driver]]
      }
      dict set ::group_pins $root [dict get $pins_below $root]
    }

    # Measure each group's pins under every option
    set ::group_options {}
    set ::group_buffers {}
    dict for {root group_pins} $::group_pins {
      set runs {}
      dict for {name below} $pins_below {
        if {[lsearch -exact $group_pins [lindex $below 0]] >= 0} {
          dict lappend runs $below $name
        }
      }
      set buffers {}
      set option_lists {{}}
      dict for {below names} $runs {
        lappend buffers {*}$names
        set extended {}
        foreach partial $option_lists {
          foreach option [run_options [llength $names]] { lappend extended [concat $partial $option] }
        }
        set option_lists $extended
      }
      set insts [lmap name $buffers {$block findInst $name}]
      set kept [lmap inst $insts {$inst getMaster}]
      set families [lmap name $buffers {flavour_family [get_cells $name]}]
      set measured {}
      foreach option $option_lists {
        foreach inst $insts family $families flavour $option {
          $inst swapMaster [[ord::get_db] findMaster $family$flavour]
        }
        lappend measured $option [lmap pin $group_pins {clock_arrival [get_pins $pin] SS}]
      }
      foreach inst $insts master $kept { $inst swapMaster $master }
      puts [format "Tile clock group %s: pins %s, %d buffers, %d options, %.1f to %.1f ps" $root \
        [join [lmap pin $group_pins {regsub {/clk$} $pin ""}] " "] [llength $buffers] [llength $option_lists] \
        [group_earliest $measured] [group_latest $measured]]
      dict set ::group_options $root $measured
      dict set ::group_buffers $root [list $insts $families]
    }
  }
  measure_tile_clock_groups $tile_clock_pins

  # Delay the pins of a group whose slowest option still comes ahead of the latest group at its fastest
  # Such a group alone sets the spread, however the others are picked. Each of its pins gets a buffer of its
  # own beside the pin, which is placed and routed, and the next measure takes it in as one more flavour.
  set latest_fastest [tcl::mathfunc::max {*}[lmap {root measured} $::group_options {group_earliest $measured}]]
  set early_pins {}
  dict for {root measured} $::group_options {
    if {[group_latest $measured] < $latest_fastest - $tile_clock_tolerance} {
      lappend early_pins {*}[dict get $::group_pins $root]
    }
  }
  if {[llength $early_pins]} {
    set dbu [$tech getDbUnitsPerMicron]
    set statuses {}
    foreach inst [$block getInsts] {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    set touched_nets {}
    foreach name $early_pins {
      set pin [get_pins $name]
      set tile [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [[$tile findITerm [get_name $pin]] getAvgXY] found x y
      set buffer [insert_buffer -load_pins $pin -buffer_cell $tile_clock_delay_buffer -buffer_name tile_clock_delay \
        -net_name tile_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]]
      puts [format "Tile clock delay buffer %s ahead of %s" [get_full_name $buffer] $name]
      foreach buffer_pin [get_pins -of_objects $buffer] { lappend touched_nets [get_full_name [get_nets -of_objects $buffer_pin]] }
    }

    # Legalize the new buffers alone, and route their nets anew
    foreach inst [$block getInsts] {
      if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
    }
    foreach name [lsort -unique $touched_nets] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/delay_drc.rpt -verbose 0
    read_extraction
    measure_tile_clock_groups $tile_clock_pins
  }

  # Pick each group's option nearest a common target, with the target that leaves the least spread, and
  # among equal spreads the earliest, which adds the least insertion delay
  set targets [lsort -real -unique [concat {*}[lmap {root measured} $group_options {
    concat {*}[lmap {option arrivals} $measured {set arrivals}]}]]]
  set plan_spread 1e9
  foreach target $targets {
    set picks {}
    set chosen {}
    dict for {root measured} $group_options {
      set best_distance 1e9
      foreach {option arrivals} $measured {
        set distance [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $target)}}]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_option $option
          set best_arrivals $arrivals
        }
      }
      lappend picks {*}$best_arrivals
      dict set chosen $root $best_option
    }
    set spread [expr {[tcl::mathfunc::max {*}$picks] - [tcl::mathfunc::min {*}$picks]}]
    if {$spread < $plan_spread - 0.2} {
      set plan_spread $spread
      set plan $chosen
    }
  }
  dict for {root option} $plan {
    lassign [dict get $group_buffers $root] insts families
    foreach inst $insts family $families flavour $option {
      $inst swapMaster [[ord::get_db] findMaster $family$flavour]
    }
  }
  set arrivals [lmap pin $tile_clock_pins {clock_arrival $pin SS}]
  puts [format "Tile clock balance: spread %.1f ps at SS, %.1f ps planned" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $plan_spread]
  foreach pin $tile_clock_pins {
    puts [format "Tile clock pin %s: %.1f ps at SS" [get_full_name $pin] [clock_arrival $pin SS]]
  }
  dict for {root option} $plan {
    lassign [dict get $group_buffers $root] insts
    puts "Tile clock group $root: [join [lmap inst $insts {[$inst getMaster] getName}] {, }]"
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
