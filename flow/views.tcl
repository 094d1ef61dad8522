# Tile timing view of one corner and abstract, from the routed tile

set ::clock_tree_built 1
source flow/open_design.tcl

# Time the routed tile on its extracted parasitics, under the views' SDC, which has no port drivers
# Each corner's view comes from a session of its own, since a session with several corners loaded
# gives the fast view the slow clock-to-output and hides hold misses at the top.
read_spef build/$design/final/$design.spef
set corner_name [dict get $kit_corner_names $kit_corner]
write_timing_model -library_name ${design}_$corner_name $stage_dir/${design}_$corner_name.lib
puts "Wrote $stage_dir/${design}_$corner_name.lib"

# Write the abstract once, with the slow view
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "Wrote $stage_dir/$design.lef"
}
