# Timing ECO on the routed database

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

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
