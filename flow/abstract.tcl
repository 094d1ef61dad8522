# Tile abstract and slow timing view

source flow/open_design.tcl

# Write the abstract and the slow view from the placed tile, under the views' SDC,
# which has no port drivers
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
write_timing_model -library_name ${design}_slow $stage_dir/$design.lib
puts "Wrote $stage_dir/$design.lef and $stage_dir/$design.lib"
