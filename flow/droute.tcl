# Detailed routing

set ::clock_tree_built 1
source flow/open_design.tcl

# Route on the global routes' guides
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Stop on violations that the router left, and on antenna violations, which the kit's LEF has no
# rules for today, so that a later rule set shows up here first
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "routing left $violations violations and $antennas antenna violations, see $stage_dir"
}

write_db $stage_dir/$design.odb
