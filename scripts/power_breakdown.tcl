# Power breakdown of the partition

source flow/settings_asap7.tcl
set out_dir $::env(OUT_DIR)
set tile_count 12
set sram_cell fakeregfile_64x64
set started [clock milliseconds]
file mkdir $out_dir
puts "power breakdown: TT corner, func mode, outputs in $out_dir"

# Run commands and return what they print
proc captured {commands} {
  set status [catch {uplevel 1 [list with_output_to_variable ::power_captured $commands]} message]
  set text [expr {[info exists ::power_captured] ? $::power_captured : ""}]
  unset -nocomplain ::power_captured
  if {$status} { error $message }
  return $text
}

# Read a file whole
proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the sign-off figures that the breakdown is set against
proc figure {path name} {
  if {![regexp "\"$name\": (\[-0-9.eE+\]+)" [slurp $path] -> value]} {
    error "power breakdown: $path has no figure $name"
  }
  return $value
}
set tile_signoff_mw [figure $::env(TILE_REPORT) power_mw]
set top_signoff_mw [figure $::env(TOP_REPORT) power_mw]
set macro_signoff_mw [figure $::env(TOP_REPORT) macro_power_mw]

# Read the specification's figure for each SRAM
if {![regexp -line "^\\s*$sram_cell\\s*=\\s*(\[0-9.\]+)" [slurp $::env(LIMITS)] -> sram_spec_mw]} {
  error "power breakdown: $::env(LIMITS) gives no power for $sram_cell"
}
puts [format "power breakdown: tile sign-off %.2f mW, SRAM %.2f mW each (the specification's), partition sign-off %.2f mW" \
  $tile_signoff_mw $sram_spec_mw $top_signoff_mw]

# Read the cell views of the typical corner
# No LEF is read, so that the tile copies keep their hierarchy for read_spef -path.
foreach lib [kit_libs TT] { read_liberty $lib }
read_liberty $kit_sram_lib

# Link the tile and the top
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design raster_partition
set tile_paths {}
for {set t 0} {$t < $tile_count} {incr t} {
  set path "gen_tile\\\[$t\\\].u_tile"
  set cell [get_cells -quiet $path]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "raster_tile"} {
    error "power breakdown: no raster_tile copy $path in $::env(TOP_NETLIST)"
  }
  lappend tile_paths $path
}

# Read the parasitics of the top and of each tile copy
read_spef $::env(TOP_SPEF)
foreach path $tile_paths {
  read_spef -path $path $::env(TILE_SPEF)
}
set annotation [captured { report_parasitic_annotation }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "power breakdown: the parasitic annotation report has no driver counts"
}
if {$partial > 0} { error "power breakdown: $partial drivers have parasitics only in part" }
puts "power breakdown: parasitics of the top and $tile_count tile copies read, $unannotated drivers without any"

# Read the functional constraints, with the clocks propagated
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)

# Read the workload's activity of one level
# Each line gives a pin, its transitions a second and its duty. The loop that ends the file applies them by
# the names of the level that wrote it, so it is left out and the tile copies are annotated below.
proc read_activity {path} {
  set activity [dict create]
  set number 0
  foreach line [split [slurp $path] "\n"] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[string match "foreach *" $line]} break
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      error "power breakdown: unparsed line $number of $path: [string range $line 0 120]"
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
  return $activity
}
set top_activity [read_activity $::env(TOP_ACTIVITY)]
set tile_activity [read_activity $::env(TILE_ACTIVITY)]
puts "power breakdown: activity of [dict size $top_activity] top pins and [dict size $tile_activity] tile pins read"

# Annotate every leaf pin, the tile copies' from the tile's run and the top's from the partition's run
# The tile's run places the tile's netlist in every copy of the partition's workload and gives one mean
# activity for each pin, so every copy gets the same. Pins of equal activity are set together, and the
# densities go from transitions a second to the timer's time unit.
set per_unit [sta::time_ui_sta 1.0]
set counts [dict create top 0 top_set 0 tile 0 tile_set 0]
set missing [dict create top {} tile {}]
set by_activity [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[regexp {^gen_tile\[\d+\]\.u_tile\.(.*)$} $name -> local]} {
    set level tile
    set key $local
    set source $tile_activity
  } else {
    set level top
    set key $name
    set source $top_activity
  }
  dict incr counts $level
  if {[dict exists $source $key]} {
    dict lappend by_activity [dict get $source $key] $pin
    dict incr counts ${level}_set
  } elseif {[llength [dict get $missing $level]] < 5} {
    dict lappend missing $level $name
  }
}
dict for {activity pins} $by_activity {
  lassign $activity density duty
  set_power_activity -pins $pins -density [expr {$density * $per_unit}] -duty $duty
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  if {![dict exists $top_activity $name]} { error "power breakdown: no activity for input port $name" }
  lassign [dict get $top_activity $name] density duty
  set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
}
puts "power breakdown: [dict size $by_activity] distinct activities set"
foreach level {top tile} {
  set share [expr {100.0 * [dict get $counts ${level}_set] / max(1, [dict get $counts $level])}]
  puts [format "power breakdown: %s pins annotated %d of %d (%.2f%%), first without: %s" $level \
    [dict get $counts ${level}_set] [dict get $counts $level] $share [dict get $missing $level]]
  if {$share < 95.0} { error "power breakdown: under 95% of the $level pins have the workload's activity" }
}

# Report the whole design as the timer groups it
puts [captured { report_power -digits 4 }]

# Sort the leaf instances into groups
# An instance belongs to the clock network when each of its outputs carries a clock, as in the timer's own
# grouping; cells without outputs (fillers, decaps) count as logic, and taps, which have no Liberty cell, as none.
foreach cell [all_registers -cells] { set is_register([get_full_name $cell]) 1 }
set groups [dict create]
set copies [dict create]
proc add {group power} {
  global groups
  if {![dict exists $groups $group]} { dict set groups $group {0 0.0 0.0 0.0 0.0} }
  lassign [dict get $groups $group] count internal switching leakage total
  lassign $power a b c d
  dict set groups $group [list [incr count] [expr {$internal + $a}] [expr {$switching + $b}] \
    [expr {$leakage + $c}] [expr {$total + $d}]]
}
set viewless 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {![llength [get_lib_cells -quiet -of_objects $inst]]} {
    incr viewless
    continue
  }
  set name [get_full_name $inst]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set clock 1
  set outputs 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    incr outputs
    if {![sta::is_clock $pin]} { set clock 0; break }
  }
  set kind [expr {$outputs && $clock ? "clock" : ([info exists is_register($name)] ? "registers" : "logic")}]
  if {[regexp {^gen_tile\\?\[(\d+)\\?\]\.u_tile/} $name -> copy]} {
    add "tile $kind" $power
    dict set copies $copy [expr {([dict exists $copies $copy] ? [dict get $copies $copy] : 0.0) + [lindex $power 3]}]
  } elseif {[get_property $inst ref_name] eq $sram_cell} {
    add sram $power
  } elseif {[regexp {u_tile_ram[./]u_(read|write)_gate} $name]} {
    add "sram gates" $power
  } else {
    add "top $kind" $power
  }
}
if {[dict size $copies] != $tile_count} { error "power breakdown: cells found in [dict size $copies] tile copies" }
puts "power breakdown: $viewless instances without a Liberty cell (taps) left out"

# Show the SRAMs' clock activity, on which their internal power rests, and the enables' duty
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"]]
set transitions 0.0
set duty [dict create ren_in 0.0 wen_in 0.0]
foreach pin $sram_pins {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  set port [get_property $pin name]
  if {![dict exists $top_activity $key]} continue
  if {$port in {rclk wclk}} {
    set transitions [expr {$transitions + [lindex [dict get $top_activity $key] 0]}]
  } elseif {[dict exists $duty $port]} {
    dict set duty $port [expr {[dict get $duty $port] + [lindex [dict get $top_activity $key] 1]}]
  }
}
lassign [dict get $groups sram] sram_count sram_internal
if {$transitions <= 0} { error "power breakdown: no activity on the SRAMs' clock pins" }
set sram_energy_pj [expr {$sram_internal / $transitions * 1e12}]
puts [format "power breakdown: SRAM clock pins toggle %.4g times a second in all, internal energy %.3f pJ a transition" \
  $transitions $sram_energy_pj]
puts [format "power breakdown: SRAM enables high in %.1f%% (read) and %.1f%% (write) of the time, mean of %d SRAMs" \
  [expr {100.0 * [dict get $duty ren_in] / $sram_count}] [expr {100.0 * [dict get $duty wen_in] / $sram_count}] $sram_count]

# Sum a list of groups: count, internal, switching, leakage, total in W
proc group_sum {names} {
  global groups
  set sum {0 0.0 0.0 0.0 0.0}
  foreach name $names {
    if {![dict exists $groups $name]} continue
    set sum [lmap a $sum b [dict get $groups $name] { expr {$a + $b} }]
  }
  return $sum
}
set all_sum [group_sum [dict keys $groups]]

# Check the groups against the timer's own total
set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {abs($design_total - [lindex $all_sum 4]) > 1e-3 * $design_total} {
  error [format "power breakdown: the groups add up to %.4f mW, the design to %.4f mW" \
    [expr {[lindex $all_sum 4] * 1e3}] [expr {$design_total * 1e3}]]
}

# Print each group: count, dynamic, leakage and total power in mW
set rows {
  {tile clock}     "tiles, clock network"     "tile run"
  {tile registers} "tiles, registers"         "tile run"
  {tile logic}     "tiles, logic"             "tile run"
  sram             "SRAMs, Liberty view"      "partition run"
  {sram gates}     "SRAM clock gates"         "partition run"
  {top clock}      "top, clock network"       "partition run"
  {top registers}  "top, registers"           "partition run"
  {top logic}      "top, logic"               "partition run"
}
proc mw {watts} { format %.2f [expr {$watts * 1e3}] }
set table {}
foreach {group label source} $rows {
  lassign [group_sum [list $group]] count internal switching leakage total
  lappend table [list $label $count [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total] $source]
  puts [format "POWER %-24s %7d cells  dynamic %8s mW  leakage %7s mW  total %8s mW  activity: %s" \
    $label $count [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total] $source]
}
lassign $all_sum count internal switching leakage total
puts [format "POWER %-24s %7d cells  dynamic %8s mW  leakage %7s mW  total %8s mW" "all cells" $count \
  [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total]]
set per_copy [lmap copy [lsort -integer [dict keys $copies]] { mw [dict get $copies $copy] }]
puts "POWER tile copies mW: [join $per_copy {, }]"

# Split the sign-off's figure
# Sign-off adds the tile's own run to each copy, whose view has no power, and the specification's figure
# to each SRAM on top of its Liberty power, so the rest of its macro power is the SRAMs' view.
set tiles_signoff [expr {$tile_count * $tile_signoff_mw}]
set srams_spec [expr {$sram_count * $sram_spec_mw}]
set top_cells_signoff [expr {$top_signoff_mw - $macro_signoff_mw}]
set srams_view_signoff [expr {$macro_signoff_mw - $tiles_signoff - $srams_spec}]
set without_view [expr {$top_signoff_mw - $srams_view_signoff}]
set signoff_rows [list \
  "top's cells, Liberty at the partition's workload" $top_cells_signoff \
  "SRAMs, Liberty view at the partition's workload" $srams_view_signoff \
  [format "tiles, %d x %.2f mW from the tile's sign-off" $tile_count $tile_signoff_mw] $tiles_signoff \
  [format "SRAMs, %d x %.1f mW, the specification's figure" $sram_count $sram_spec_mw] $srams_spec \
  "total" $top_signoff_mw]
foreach {label value} $signoff_rows {
  puts [format "POWER sign-off %-52s %8.2f mW" $label $value]
}
set srams_liberty [expr {[lindex [dict get $groups sram] 4] * 1e3}]
if {abs($srams_liberty - $srams_view_signoff) > 0.01 * $srams_view_signoff} {
  error [format "power breakdown: the SRAMs' view gives %.2f mW here and %.2f mW in the sign-off's sum" \
    $srams_liberty $srams_view_signoff]
}
set flat_total [expr {[lindex $all_sum 4] * 1e3}]
puts [format "POWER sign-off's figure with each SRAM at %.1f mW alone: %.2f mW; flat total %.2f mW, or %.2f mW so" \
  $sram_spec_mw $without_view $flat_total [expr {$flat_total - $srams_liberty + $srams_spec}]]

# Write both tables as an RST fragment for the integration notes
set activity_text {"tile run" "the tile's sign-off workload" "partition run" "the partition's sign-off workload"}
set fragment [open $out_dir/power_breakdown.rst w]
puts $fragment ".. list-table::\n   :header-rows: 1\n   :widths: 30 10 12 12 12 24\n"
puts $fragment "   * - group\n     - cells\n     - dynamic (mW)\n     - leakage (mW)\n     - total (mW)\n     - activity"
foreach row $table {
  lassign $row label cells dynamic leak sum source
  puts $fragment "   * - $label\n     - $cells\n     - $dynamic\n     - $leak\n     - $sum\n     - [string map $activity_text $source]"
}
lassign $all_sum count internal switching leakage total
puts $fragment "   * - all cells\n     - $count\n     - [mw [expr {$internal + $switching}]]\n     - [mw $leakage]\n     - [mw $total]\n     -"
puts $fragment ""
puts $fragment ".. list-table::\n   :header-rows: 1\n   :widths: 70 30\n"
puts $fragment "   * - part of sign-off's figure\n     - power (mW)"
foreach {label value} $signoff_rows {
  puts $fragment "   * - $label\n     - [format %.1f $value]"
}
close $fragment

# Write the groups as a table for other scripts
set groups_file [open $out_dir/power_groups.tsv w]
puts $groups_file "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count internal switching leakage total
  puts $groups_file [join [list $group $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
}
close $groups_file
puts [format "power breakdown: done in %.0f s, table in %s/power_breakdown.rst" \
  [expr {([clock milliseconds] - $started) / 1000.0}] $out_dir]
