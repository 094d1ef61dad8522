# Detailed routing

set ::clock_tree_built 1
source flow/open_design.tcl

# Count the violations in a router report, and name their nets
proc report_violations {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  return [list [regexp -all -line {^\s*violation type} $text] [lmap net $nets {string range $net 4 end}]]
}

# Route on the global routes' guides
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
lassign [report_violations $stage_dir/drc.rpt] violations nets

# Route the nets of any violations left once more, up to two rounds
# The router stops where a small knot of violations gives way slowly. Destroying those nets' wires and
# routing them again on their guides, around the finished wiring, unties it without a new global route.
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
  puts "Rerouting [llength $nets] nets of $violations violations, round $round"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  lassign [report_violations $stage_dir/drc.rpt] violations nets
}

# Stop on violations that the router left, and on antenna violations, which the kit's LEF has no
# rules for today, so that a later rule set shows up here first
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "routing left $violations violations and $antennas antenna violations, see $stage_dir"
}

write_db $stage_dir/$design.odb
