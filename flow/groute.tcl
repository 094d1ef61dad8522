# Global routing and repair on the routes

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Keep capacity back on each layer for the detailed router
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route; overflow stops the stage, since detailed routing would not converge on it
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "Overflow none after global routing"
estimate_parasitics -global_routing
puts "Before repair"
report_corner_slacks

# Repair slew and load, then setup and hold on the routes' parasitics, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement

write_db $stage_dir/$design.odb

# Report timing, the tree and area on the final routes
estimate_parasitics -global_routing
puts "After repair"
report_stage
report_corner_paths 10

# Stop where the repair left setup too far off for detailed routing to be worth its time; the
# estimate here reads the clock trees of a long top somewhat late, so the bound is loose
set worst [corner_slack max [lindex $kit_corners 0]]
if {$worst ne "" && $worst < $groute_stop_slack} {
  error "setup slack $worst ps after repair on the global routes is below $groute_stop_slack ps"
}
