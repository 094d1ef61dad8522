# ECO: placement of the new cells

set ::clock_tree_built 1
source flow/open_design.tcl

# Take out the fill, which the fill stage draws again around the new cells
remove_fillers

# Fix every cell of the base, and legalize the new ones alone into free sites near their first place
set file [open $::env(ECO_DIR)/cones/new_insts.txt]
set new_names [split [string trim [read $file]] "\n"]
close $file
set new_insts [lmap name $new_names {$block findInst $name}]
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} { continue }
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set before {}
foreach inst $new_insts { dict set before $inst [$inst getLocation] }
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement

# Report how far each new cell went
set dbu [$tech getDbUnitsPerMicron]
set moves {}
foreach inst $new_insts {
  lassign [dict get $before $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
puts [format "Placed new cells: %d, mean move %.1f um, largest %.1f um" [llength $new_insts] \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

write_db $stage_dir/$design.odb
