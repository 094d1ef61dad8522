# ECO: incremental routing of the changed nets

set ::clock_tree_built 1
source flow/open_design.tcl

# Keep the global router's capacity shares of the first route
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route the nets whose pins changed again, on new guides, around the wiring of the base
set file [open $::env(ECO_DIR)/cones/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
puts "Rerouted $rerouted nets on new guides"

# Route in detail, and stop on violations or antenna faults
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "routing left $violations violations and $antennas antenna violations, see $stage_dir"
}

write_db $stage_dir/$design.odb
