# Report procedures of the stages after placement

# Return the worst slack of one side (max or min) at one corner in ps, or an empty string
# where no path is constrained
proc corner_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {$ends eq ""} { return "" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Print the worst setup and hold slack at each corner of the session, and the total negative slacks
proc report_corner_slacks {} {
  global kit_corners
  foreach corner $kit_corners {
    puts "Slack at $corner: setup [corner_slack max $corner] ps, hold [corner_slack min $corner] ps"
  }
  puts [format "TNS setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Print the worst paths of each side at each corner
proc report_corner_paths {count} {
  global kit_corners
  foreach corner $kit_corners {
    foreach side {max min} {
      puts "Worst [dict get {max setup min hold} $side] paths at $corner"
      report_checks -path_delay $side -scenes $corner -group_path_count $count -format end -digits 1
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -fields {fanout cap slew} -digits 1
    }
  }
}

# Print the latency range and skew of each clock at its registers, corner by corner, derates included
proc report_clock_figures {} {
  global kit_corners
  foreach corner $kit_corners {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set clock ""
    set edge ""
    foreach line [split $text "\n"] {
      if {[regexp {^Clock (\S+)} $line -> clock]} { continue }
      if {[regexp {^(rise|fall) -> } $line -> edge]} { continue }
      if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
        puts "Clock $clock at $corner: latency $low to $high ps, skew [format %.1f [expr {$high - $low}]] ps"
      }
    }
  }
}

# Return the rising arrival of a clock at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Print the clock arrival at the SRAMs' clock pins against the mean arrival at the registers, corner by corner
proc report_sram_clocks {pins} {
  global kit_corners
  foreach corner $kit_corners {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    puts [format "SRAM clock at %s: %.1f to %.1f ps, register mean %.1f ps" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival clk $corner]]
  }
}

# Print the cell count by threshold voltage, the cell area without taps and fillers, and the share
# of that area taken by hold buffers, which repair_timing names hold*
proc report_cell_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $vt
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "Cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%), cell area %.0f um2" \
    $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $cell_area]
  puts [format "Hold buffers %d, %.1f um2 = %.2f%% of the cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
}

# Print the mean clock arrival at the registers of each clock, corner by corner
proc report_clock_means {} {
  global kit_corners
  foreach corner $kit_corners {
    set means [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]}]
    puts "Register clock means at $corner: [join $means {, }]"
  }
}

# Print the spread of the clock arrival at the tiles' clock pins, corner by corner, at a level that holds tiles
# Every register of a tile follows its pin, so this spread adds to the skew across the tiles.
proc report_tile_clocks {} {
  global kit_corners tile_master
  if {![info exists tile_master]} { return }
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $tile_master"] \
    -filter "direction == input && is_clock"]
  foreach corner $kit_corners {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "Tile clock pins at %s: %d pins, %.1f to %.1f ps, spread %.1f ps" $corner [llength $pins] \
      $low $high [expr {$high - $low}]]
  }
}

# Print every stage figure of a timed layout
proc report_stage {} {
  report_corner_slacks
  report_clock_figures
  report_clock_means
  report_tile_clocks
  report_cell_figures
  report_design_area
}
