# Final database, netlist, parasitics and timing

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $kit_filler_cells $stage_dir/$design.v
puts "Wrote $stage_dir/$design.odb, .def and .v"

# Extract the routed metal, and read its parasitics for each corner
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $stage_dir/$design.spef
foreach corner $kit_corners {
  read_spef -corner $corner $stage_dir/$design.spef
}

# Report timing, the tree, limits and area on the extracted parasitics
report_stage
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_corner_paths 20
