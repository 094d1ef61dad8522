# Timing view of one corner and abstract, from a routed level

set ::clock_tree_built 1
source flow/open_design.tcl

# Time the routed level on its extracted parasitics, under the views' SDC, which has no port drivers
# Each corner's view comes from a session of its own, since a session with several corners loaded
# gives the fast view the slow clock-to-output and hides hold misses a level up.
set spef build/$design/final/$design.spef
if {[info exists ::env(VIEWS_SPEF)]} { set spef $::env(VIEWS_SPEF) }
read_spef $spef
set corner_name [dict get $kit_corner_names $kit_corner]
set view $stage_dir/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name $view

# Mark the partition's view as an estimate where it rests on the SRAMs
# The SRAM has a typical view only, which the SDC derates by 10% at every corner.
if {[info exists sram_master]} {
  set stream [open $view r]
  set text [read $stream]
  close $stream
  set stream [open $view w]
  puts $stream "/* Arcs through $sram_master rest on its typical Liberty view under a 10% derate: estimates. */"
  puts -nonewline $stream $text
  close $stream
}
puts "Wrote $view"

# Write the abstract once, with the slow view
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "Wrote $stage_dir/$design.lef"
}
