# Tile abstract and timing view of one corner

source flow/open_design.tcl

# Write the view from the placed tile under the views' SDC, which has no port drivers
# Each corner's view comes from a session of its own, since a session with several corners loaded
# gives the fast view the slow clock-to-output and hides hold misses at the top.
estimate_parasitics -placement
set corner_name [dict get {SS slow TT typical FF fast} $kit_corner]
write_timing_model -library_name ${design}_$corner_name $stage_dir/${design}_$corner_name.lib
puts "Wrote $stage_dir/${design}_$corner_name.lib"

# Write the abstract once, with the slow view
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "Wrote $stage_dir/$design.lef"
}
