# Timing view check against the routed level

set design $::env(DESIGN)
source flow/settings_asap7.tcl
source flow/settings_$design.tcl
set tile_cell [expr {[info exists tile_master] ? $tile_master : ""}]
set sram_cell [expr {[info exists sram_master] ? $sram_master : ""}]
set corner $::env(CORNER)
set model $::env(VIEWS_MODEL)
set results $::env(RESULTS)
set started [clock milliseconds]
puts "check views: $design at $corner, $model session"
if {$model ni {view routed}} {
  error "check views: VIEWS_MODEL is $model, not view or routed"
}

# Port groups of each level; every port but a clock source must fall in one
set port_groups {
  raster_tile {chain {chain_*} buf {buf_*} status {stat_* tile_idle} reset {rst_n tile_id*} scan {scan_*}}
  raster_partition {prim {prim_*} l2 {l2_*} cfg {cfg_*} reset {rst_n reg_rst_n} scan {scan_*}}
}
if {![dict exists $port_groups $design]} {
  error "check views: no port groups for $design"
}
set groups [dict get $port_groups $design]

# Run commands and return what they print
proc captured {commands} {
  set status [catch {uplevel 1 [list with_output_to_variable ::views_captured $commands]} message]
  set text [expr {[info exists ::views_captured] ? $::views_captured : ""}]
  unset -nocomplain ::views_captured
  if {$status} { error $message }
  return $text
}

# Read the port declarations of the routed netlist: {direction range name}
proc netlist_ports {netlist top} {
  set stream [open $netlist r]
  set ports {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp "^module\\s+$top\\s*\\(" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\b} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} { error "check views: no port declarations of $top in $netlist" }
  return $ports
}

# Read the cell views of the corner
foreach lib [kit_libs $corner] { read_liberty $lib }
if {$sram_cell ne ""} {
  read_liberty $kit_sram_lib
}
if {![regexp {time 1ps} [captured { report_units }]]} {
  error "check views: the libraries' time unit is not 1 ps, and the tolerance here is in ps"
}

# Link the view in a wrapper with the routed level's ports, or link the routed netlist
# The partition's tile copies take the tile's view of the same corner, which is what its own view was written
# from, so that the difference measures the partition's view alone.
set ports [netlist_ports $::env(NETLIST) $design]
if {$model eq "view"} {
  set view_lib $::env(VIEW_LIB)
  read_liberty $view_lib

  # Write the wrapper, which connects each port to the view's pin of the same name
  set wrapper [file join [file dirname $results] ${design}_${corner}_wrapper.v]
  set stream [open $wrapper w]
  puts $stream "module ${design}_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports { puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
  puts $stream "  $design u_view ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_wrapper
  puts "check views: $view_lib in a wrapper with the [llength $ports] ports of $::env(NETLIST)"

  # Check that every port reaches a pin of the view, and that the view has no other pin
  set view_pins [dict create]
  foreach pin [get_pins u_view/*] { dict set view_pins [get_full_name $pin] 1 }
  set unmatched {}
  foreach port [get_ports *] {
    set name u_view/[get_full_name $port]
    if {[dict exists $view_pins $name]} {
      dict unset view_pins $name
    } else {
      lappend unmatched [get_full_name $port]
    }
  }
  if {[llength $unmatched]} {
    error "check views: [llength $unmatched] ports have no pin in the view, first [lrange $unmatched 0 4]"
  }
  if {[dict size $view_pins]} {
    error "check views: the view has [dict size $view_pins] pins that the netlist lacks, first [lrange [dict keys $view_pins] 0 4]"
  }
} else {
  if {$tile_cell ne ""} {
    read_liberty $::env(TILE_LIB)
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  puts "check views: $::env(NETLIST) with $::env(SPEF)"

  # Check that every driver with a load has parasitics
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "check views: the parasitic annotation report has no driver counts"
  }
  if {$partial > 0} {
    error "check views: $partial drivers have parasitics only in part"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "check views: unannotated driver $name is not a pin of the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "check views: [llength $loaded] drivers with loads lack parasitics, first [lrange $loaded 0 4]"
  }
}

# Read the level's constraints in the flow mode, in which the views were written, with the clocks propagated
# The port budgets count from the mean clock arrival at the level's registers, which the view has none of, so
# both sessions read the constraints as before the clock tree, and count the budgets from the clock edge at the
# port. The view's insertion is compared on its own below.
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
set ::clock_tree_built 0
set sdc_text [captured { read_sdc $::env(SDC) }]
puts -nonewline $sdc_text
set missing [regexp -all -inline -line {^.*(?:not found|keeps nothing|there is no).*$} $sdc_text]
if {[llength $missing]} {
  error "check views: [llength $missing] constraint objects not found, first: [lindex $missing 0]"
}
set_propagated_clock [all_clocks]

# Find the clock ports and sort the other ports into groups
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_group [dict create]
set ungrouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set found ""
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found $group; break }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} { lappend ungrouped $name } else { dict set port_group $name $found }
}
if {[llength $ungrouped]} {
  error "check views: [llength $ungrouped] ports are in no group, first [lrange $ungrouped 0 4]"
}

# Return a slack in ps, or none where no path is constrained
proc slack_of {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} { return none }
  return [format %.2f $value]
}

# Write each port's worst setup and hold slack
set stream [open $results.new w]
puts $stream [list level $design corner $corner model $model]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $port_group $name]} continue
  puts $stream [list port $name [dict get $port_group $name] [slack_of $port max] [slack_of $port min]]
}

# Measure the clock insertion of each clock, as the first and last arrival over the clock's sinks
# The view gives the earliest and latest of its sinks' clock arrivals without derates, so the derates are taken
# off for this. The sinks are the registers, latches and SRAM clock pins; the tile copies' pins are left out.
# The mean over the level's registers, which the port budgets count from, is given beside them.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

proc view_clock_latency {clock} {
  set text [captured { report_clock_latency -include_internal_latency -clock $clock -digits 3 }]
  if {![regexp {rise -> rise\n.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
    error "check views: no rise latency of [get_full_name $clock] in the clock latency report: $text"
  }
  return [list $early $late]
}

proc clock_arrival {pin clock_name} {
  set text [captured { report_arrival -digits 3 $pin }]
  set head [string map {( \\( ) \\) ^ \\^} "($clock_name ^)"]
  if {![regexp "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "check views: no arrival of the $clock_name rising edge at [get_full_name $pin]: $text"
  }
  if {$rise_early ne "---" && $fall_early eq "---"} {
    return [list $rise_early $rise_late]
  } elseif {$fall_early ne "---" && $rise_early eq "---"} {
    return [list $fall_early $fall_late]
  }
  error "check views: unparsed clock arrival at [get_full_name $pin]: $text"
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  if {$model eq "view"} {
    lassign [view_clock_latency $clock] first last
    set mean none
    set count 0
  } else {
    set edge_triggered [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] { dict set edge_triggered [get_full_name $pin] 1 }
    set earliest {}
    set latest {}
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set reference [get_property [get_cells -of_objects $pin] ref_name]
      if {$reference eq $tile_cell} continue
      lassign [clock_arrival $pin $clock_name] early late
      lappend earliest $early
      lappend latest $late
      if {$reference ne $sram_cell && [dict exists $edge_triggered [get_full_name $pin]]} {
        lappend registers [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $registers]} { error "check views: no register of $clock_name in $design" }
    set first [tcl::mathfunc::min {*}$earliest]
    set last [tcl::mathfunc::max {*}$latest]
    set count [llength $registers]
    set mean [format %.2f [expr {[tcl::mathop::+ {*}$registers] / $count}]]
  }
  puts $stream [list insertion $clock_name [format %.2f $first] [format %.2f $last] $mean $count]
}
close $stream
file rename -force $results.new $results
puts "check views: wrote $results"
puts [format "check views: %s %s %s session took %.0f s" $design $corner $model \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

if {$model eq "view"} { exit 0 }

# Compare the routed session's figures with the view's
set tolerance $::env(TOLERANCE)
proc read_results {file} {
  set stream [open $file r]
  set figures [dict create]
  set head [gets $stream]
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      port { dict set figures port [lindex $line 1] [lrange $line 2 end] }
      insertion { dict set figures insertion [lindex $line 1] [lrange $line 2 end] }
      default { close $stream; error "check views: unparsed line in $file: $line" }
    }
  }
  close $stream
  return [list $head $figures]
}
lassign [read_results $::env(VIEW_RESULTS)] view_head view
lassign [read_results $results] routed_head routed
if {[dict get $view_head level] ne $design || [dict get $view_head corner] ne $corner} {
  error "check views: $::env(VIEW_RESULTS) holds $view_head, not $design at $corner"
}
if {[lsort [dict keys [dict get $view port]]] ne [lsort [dict keys [dict get $routed port]]]} {
  error "check views: the view's and the routed level's sessions timed different ports"
}

# Compare each port's setup and hold slack, and report the worst of each group
set failures {}
proc difference {view routed} {
  if {$view eq "none" && $routed eq "none"} { return 0.0 }
  if {$view eq "none" || $routed eq "none"} { return none }
  return [expr {$view - $routed}]
}
proc worst {values} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} { return none }
  return [tcl::mathfunc::min {*}$numbers]
}
proc show {value} {
  if {$value eq "none"} { return [format %8s none] }
  return [format %8.2f $value]
}
proc show_difference {value} {
  if {$value eq "none"} { return [format %7s none] }
  return [format %+7.2f $value]
}

puts "check views: the budgets count from the clock edge at the port in both sessions, so these are no sign-off slacks"
puts [format "VIEWS %s %s  %-7s %5s  %-26s  %-26s  %s" $design $corner group ports \
  "setup view routed diff" "hold view routed diff" "largest port difference"]
foreach group [dict keys $groups] {
  set names [lsort [dict keys [dict filter [dict get $routed port] script {name figures} { expr {[lindex $figures 0] eq $group} }]]]
  if {![llength $names]} {
    lappend failures "$group has no ports"
    continue
  }
  set line [format "VIEWS %s %s  %-7s %5d" $design $corner $group [llength $names]]
  set verdict pass
  set largest 0.0
  set largest_at ""
  foreach {index side} {1 setup 2 hold} {
    set view_values [lmap name $names { lindex [dict get $view port $name] $index }]
    set routed_values [lmap name $names { lindex [dict get $routed port $name] $index }]
    set view_worst [worst $view_values]
    set routed_worst [worst $routed_values]
    set worst_difference [difference $view_worst $routed_worst]
    append line "  [show $view_worst] [show $routed_worst] [show_difference $worst_difference]"
    foreach name $names view_value $view_values routed_value $routed_values {
      set port_difference [difference $view_value $routed_value]
      if {$port_difference eq "none"} {
        lappend failures "$name $side: view [show $view_value], routed [show $routed_value], a path on one side only"
        set verdict FAIL
        continue
      }
      if {abs($port_difference) > abs($largest) || $largest_at eq ""} {
        set largest $port_difference
        set largest_at "$name $side"
      }
      if {abs($port_difference) > $tolerance} {
        lappend failures [format "%s %s: view %.2f ps, routed %.2f ps, difference %+.2f ps" \
          $name $side $view_value $routed_value $port_difference]
        set verdict FAIL
      }
    }
  }
  append line [format "  %+7.2f ps at %-28s %s" $largest $largest_at $verdict]
  puts $line
}

# List the ports that neither session times, such as tied outputs
set untimed {}
foreach name [lsort -dictionary [dict keys [dict get $routed port]]] {
  if {[lrange [dict get $routed port $name] 1 2] eq {none none} && [lrange [dict get $view port $name] 1 2] eq {none none}} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts [format "VIEWS %s %s  untimed %d ports, with no path in either session: %s%s" $design $corner [llength $untimed] \
    [join [lrange $untimed 0 7] { }] [expr {[llength $untimed] > 8 ? " ..." : ""}]]
}

# Compare the first and last clock sink of each clock
dict for {clock figures} [dict get $routed insertion] {
  if {![dict exists $view insertion $clock]} {
    lappend failures "insertion of $clock: none in the view"
    continue
  }
  lassign [dict get $view insertion $clock] view_first view_last
  lassign $figures routed_first routed_last routed_mean routed_count
  set line [format "VIEWS %s %s  insertion %-7s" $design $corner $clock]
  set verdict pass
  foreach end {first last} view_value [list $view_first $view_last] routed_value [list $routed_first $routed_last] {
    set insertion_difference [expr {$view_value - $routed_value}]
    append line [format "  %s view %7.2f routed %7.2f %+6.2f" $end $view_value $routed_value $insertion_difference]
    if {abs($insertion_difference) > $tolerance} {
      lappend failures [format "insertion of %s, %s sink: view %.2f ps, routed %.2f ps, difference %+.2f ps" \
        $clock $end $view_value $routed_value $insertion_difference]
      set verdict FAIL
    }
  }
  append line [format "  register mean %7.2f (%d)  %s" $routed_mean $routed_count $verdict]
  puts $line
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $design $corner $failure" }
  if {[llength $failures] > 20} { puts "FAIL $design $corner and [expr {[llength $failures] - 20}] more" }
  puts "check views: $design $corner FAIL, [llength $failures] findings beyond the tolerance of $tolerance ps"
  exit 1
}
puts "check views: $design $corner PASS, every difference within $tolerance ps"
