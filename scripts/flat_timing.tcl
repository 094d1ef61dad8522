# Flat timing across the tile copies

source flow/settings_asap7.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set tile_count 12
set skew_limit 100.0
set started [clock milliseconds]
puts "flat timing: $corner corner, $mode mode"

# Report a figure in the summary form: FLAT corner mode figure value ps verdict detail
set misses {}
proc summary {figure value verdict {detail ""}} {
  global corner mode misses
  puts [string trimright [format "FLAT %s %-5s %-16s %10.2f ps  %-4s  %s" $corner $mode $figure $value $verdict $detail]]
  if {$verdict eq "MISS"} { lappend misses $figure }
}

# Run commands and return what they print
proc captured {commands} {
  set status [catch {uplevel 1 [list with_output_to_variable ::flat_captured $commands]} message]
  set text [expr {[info exists ::flat_captured] ? $::flat_captured : ""}]
  unset -nocomplain ::flat_captured
  if {$status} { error $message }
  return $text
}

# Read the cell views of the corner
# No LEF is read, so that the timer keeps the netlist's hierarchy, which read_spef -path needs. With the
# LEFs the design is linked into the layout database, where -path found no tile copy under link_design -hier
# and refused the tile's port nets without it.
foreach lib [kit_libs $corner] { read_liberty $lib }
read_liberty $kit_sram_lib
if {![regexp {time 1ps} [captured { report_units }]]} {
  error "flat timing: the libraries' time unit is not 1 ps, and the limits here are in ps"
}

# Link the tile and the top
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design raster_partition

# Find the tile copies
# The generate loop gives escaped names, which the timer keeps with the brackets escaped.
set tile_paths {}
for {set t 0} {$t < $tile_count} {incr t} {
  set path "gen_tile\\\[$t\\\].u_tile"
  set cell [get_cells -quiet $path]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "raster_tile"} {
    error "flat timing: no raster_tile copy $path in $::env(TOP_NETLIST)"
  }
  lappend tile_paths $path
}
set copies [llength [get_cells -quiet -filter "ref_name == raster_tile" *]]
if {$copies != $tile_count} {
  error "flat timing: $::env(TOP_NETLIST) holds $copies copies of raster_tile, not $tile_count"
}

# Read the parasitics of the top and of each tile copy
read_spef $::env(TOP_SPEF)
foreach path $tile_paths {
  if {[catch {read_spef -path $path $::env(TILE_SPEF)} message]} {
    error "flat timing: $::env(TILE_SPEF) could not be read for $path: $message"
  }
}

# Check that every driver with a load has parasitics
# The extraction writes no net for an output that drives nothing, such as the unused carry of a full adder.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
puts [lindex [split [string trim $annotation] "\n"] 0]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: the parasitic annotation report has no driver counts"
}
if {$partial > 0} {
  error "flat timing: $partial drivers have parasitics only in part"
}
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat timing: unannotated driver $name is not a pin of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]} {
    lappend loaded $name
    if {[llength $loaded] >= 5} break
  } else {
    incr unloaded
  }
}
if {[llength $loaded] || $unloaded != $unannotated} {
  error "flat timing: drivers with loads lack parasitics, first [lrange $loaded 0 4]"
}
puts "flat timing: parasitics of the top and $tile_count tile copies read, $unannotated drivers without a load have none"

# Read the constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set sdc_text [captured { read_sdc $::env(SDC) }]
puts -nonewline $sdc_text
set missing [regexp -all -inline -line {^.*(?:not found|keeps nothing|there is no).*$} $sdc_text]
if {[llength $missing]} {
  error "flat timing: [llength $missing] constraint objects not found in the flat design, first: [lindex $missing 0]"
}

# Sort the registers of the tile copies
set registers {}
set sinks {}
set unclocked {}
set clock_gate {}
foreach cell [all_registers -cells] {
  if {![regexp {^gen_tile\[(\d+)\]\.u_tile/} [get_full_name $cell] -> tile]} continue
  dict lappend registers $tile $cell
  set reference [get_property $cell ref_name]
  if {![dict exists $clock_gate $reference]} {
    dict set clock_gate $reference [get_property [get_lib_cells -of_objects $cell] is_clock_gate]
  }
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    if {![dict get $clock_gate $reference]} { dict lappend sinks $tile $pin }
  }
}
if {[dict size $registers] != $tile_count} {
  error "flat timing: registers found in [dict size $registers] tile copies, not $tile_count"
}
if {[llength $unclocked]} {
  error "flat timing: [llength $unclocked] tile register clock pins have no clock, first [lrange $unclocked 0 4]"
}
set register_count [tcl::mathop::+ {*}[lmap {tile cells} $registers { llength $cells }]]
puts "flat timing: $register_count registers in the tile copies, every one clocked"

# Time the whole design
# Paths from or to a port are reported apart and judged by each level's sign-off, since their budgets count
# from the mean clock arrival at the level's registers, which flat timing takes over the tiles' registers too.
proc is_port {object} {
  return [expr {[llength [get_ports -quiet [get_full_name $object]]] == 1 && [string first / [get_full_name $object]] < 0}]
}

# Return the worst and total negative slack of register paths and of port paths on one side
proc side_slacks {side} {
  set limit 20000
  set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  set figures [dict create register {} register_total 0.0 port {} port_total 0.0]
  set counts [dict create]
  set largest [dict create]
  foreach end $ends {
    set kind [expr {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]] ? "port" : "register"}]
    set slack [get_property $end slack]
    set clock [get_full_name [get_property $end endpoint_clock]]
    dict incr counts $clock
    if {![dict exists $largest $clock] || $slack > [dict get $largest $clock]} { dict set largest $clock $slack }
    if {[dict get $figures $kind] eq "" || $slack < [dict get $figures $kind]} { dict set figures $kind $slack }
    if {$slack < 0} { dict set figures ${kind}_total [expr {[dict get $figures ${kind}_total] + $slack}] }
  }
  dict for {clock count} $counts {
    if {$count >= $limit && [dict get $largest $clock] < 0} {
      error "flat timing: clock $clock has $limit or more failing path ends on the $side side, so totals would be cut short"
    }
  }
  if {[dict get $figures register] eq ""} { error "flat timing: no register path on the $side side" }
  return $figures
}

foreach {side name} {max setup min hold} {
  set figures [side_slacks $side]
  set wns [dict get $figures register]
  set tns [dict get $figures register_total]
  summary ${name}_wns $wns [expr {$wns < 0 ? "MISS" : "pass"}] "register paths of the whole design"
  summary ${name}_tns $tns [expr {$tns < 0 ? "MISS" : "pass"}] "register paths of the whole design"
  if {[dict get $figures port] ne ""} {
    summary port_${name} [dict get $figures port] info \
      [format "paths from or to a port, TNS %.2f ps, judged by sign-off" [dict get $figures port_total]]
  }
}

# Show the worst paths of the whole design
report_checks -path_delay max -fields {cap slew} -digits 2
report_checks -path_delay min -fields {cap slew} -digits 2

# Return the worst path end from one tile copy's registers to another's, or nothing
proc worst_end {from to side} {
  global registers
  set ends [find_timing_paths -from [dict get $registers $from] -to [dict get $registers $to] \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

# Time the paths across each boundary, in both directions
# Paths through the top's logic between neighbours are included, since only their ends are named. The chains
# run from tile t to tile t+1, so paths are required that way; the registered ready runs back.
set worst [dict create max {} min {}]
set absent {}
for {set t 0} {$t < $tile_count - 1} {incr t} {
  foreach {from to} [list $t [expr {$t + 1}] [expr {$t + 1}] $t] {
    set figures {}
    foreach side {max min} {
      set end [worst_end $from $to $side]
      if {$end eq ""} {
        lappend figures [expr {$side eq "max" ? "setup" : "hold"}] none
        if {$from < $to} { lappend absent "$from->$to $side" }
        continue
      }
      set slack [get_property $end slack]
      lappend figures [expr {$side eq "max" ? "setup" : "hold"}] [format "%.2f ps" $slack]
      set previous [dict get $worst $side]
      if {$previous eq "" || $slack < [lindex $previous 0]} {
        dict set worst $side [list $slack "$from->$to" [get_property $end startpoint] [get_property $end endpoint]]
      }
    }
    puts [format "boundary %5s  %s %-10s  %s %s" "$from->$to" {*}$figures]
  }
}
if {[llength $absent]} {
  error "flat timing: no paths across the boundaries [join $absent {, }], where the chains must run"
}
foreach {side figure} {max boundary_setup min boundary_hold} {
  lassign [dict get $worst $side] slack boundary start end
  summary $figure $slack [expr {$slack < 0 ? "MISS" : "pass"}] \
    "tiles $boundary, [get_full_name $start] to [get_full_name $end]"
}

# Show the worst boundary paths
foreach side {max min} {
  lassign [dict get $worst $side] slack boundary start end
  report_checks -from $start -to $end -path_delay $side -fields {cap slew} -digits 2
}

# Measure the clock arrival at the register clock pins of all tile copies
# Each pin's early and late arrival of the rising core clock edge differ by the 5% derates. The skew across the
# tiles is the latest late arrival less the earliest early one, which counts the derates as the plan's
# budget does; the spread of the midway arrivals is given beside it.
if {$mode eq "func"} {
  set early_all {}
  set late_all {}
  set middle_all {}
  foreach tile [lsort -integer [dict keys $sinks]] {
    set early_tile {}
    set late_tile {}
    set middle_tile {}
    foreach pin [dict get $sinks $tile] {
      set text [captured { report_arrival -digits 3 $pin }]
      if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "flat timing: no arrival of the clk rising edge at [get_full_name $pin]: $text"
      }
      if {$rise_early ne "---" && $fall_early eq "---"} {
        set early $rise_early
        set late $rise_late
      } elseif {$fall_early ne "---" && $rise_early eq "---"} {
        set early $fall_early
        set late $fall_late
      } else {
        error "flat timing: unparsed clock arrival at [get_full_name $pin]: $text"
      }
      lappend early_tile $early
      lappend late_tile $late
      lappend middle_tile [expr {($early + $late) / 2.0}]
    }
    set tile_early [tcl::mathfunc::min {*}$early_tile]
    set tile_late [tcl::mathfunc::max {*}$late_tile]
    set tile_mean [expr {[tcl::mathop::+ {*}$middle_tile] / [llength $middle_tile]}]
    puts [format "clock arrival tile %2d  %5d pins  early min %7.2f ps  late max %7.2f ps  midway %7.2f to %7.2f ps, mean %7.2f ps" \
      $tile [llength $middle_tile] $tile_early $tile_late [tcl::mathfunc::min {*}$middle_tile] \
      [tcl::mathfunc::max {*}$middle_tile] $tile_mean]
    lappend early_all {*}$early_tile
    lappend late_all {*}$late_tile
    lappend middle_all {*}$middle_tile
  }
  set early_min [tcl::mathfunc::min {*}$early_all]
  set late_max [tcl::mathfunc::max {*}$late_all]
  set middle_min [tcl::mathfunc::min {*}$middle_all]
  set middle_max [tcl::mathfunc::max {*}$middle_all]
  set middle_mean [expr {[tcl::mathop::+ {*}$middle_all] / [llength $middle_all]}]
  set skew [expr {$late_max - $early_min}]
  summary tile_skew $skew [expr {$skew > $skew_limit ? "MISS" : "pass"}] \
    [format "limit %.0f ps, early min %.2f ps, late max %.2f ps, midway spread %.2f ps" \
      $skew_limit $early_min $late_max [expr {$middle_max - $middle_min}]]
  summary tile_insertion $middle_mean info \
    [format "midway mean over %d register clock pins, %.2f to %.2f ps" [llength $middle_all] $middle_min $middle_max]
}

# Give the session's time and peak memory
set peak unknown
if {![catch {open /proc/self/status} channel]} {
  regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak_kb
  close $channel
  if {[info exists peak_kb]} { set peak [format "%.1f GB" [expr {$peak_kb / 1048576.0}]] }
}
puts [format "flat timing: %s %s took %.0f s, peak memory %s" $corner $mode \
  [expr {([clock milliseconds] - $started) / 1000.0}] $peak]

if {[llength $misses]} {
  puts "flat timing: $corner $mode FAIL, missed [join $misses {, }]"
  exit 1
}
puts "flat timing: $corner $mode PASS"
