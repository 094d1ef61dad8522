# ECO: timing repair on the routed database

set ::clock_tree_built 1
source flow/open_design.tcl
source flow/report_tools.tcl

# Read the routed metal's parasitics at each corner
proc read_extraction {} {
  global kit_extraction_rules kit_corners stage_dir
  extract_parasitics -ext_model_file $kit_extraction_rules
  write_spef $stage_dir/repair.spef
  foreach corner $kit_corners {
    read_spef -corner $corner $stage_dir/repair.spef
  }
}
read_extraction

# Hold every cell and net of the base, so that the repair can only size the new cells and buffer new nets
set file [open $::env(ECO_DIR)/cones/new_insts.txt]
set new_names [split [string trim [read $file]] "\n"]
close $file
set new_insts [lmap name $new_names {$block findInst $name}]
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [string match eco_1_1_* [$net getName]]} { dict set new_nets $net 1 }
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} { continue }
  dict set statuses $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $new_nets $net] || [$net isSpecial] || [$net isDoNotTouch]} { continue }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "Held [dict size $statuses] cells and [llength $held_nets] nets of the base"

# Repair slew, load and fanout on the new nets, then setup and hold on the routed metal of the new paths
# Each round places what it added among the fixed cells and routes the nets that it changed.
set before [llength [$block getInsts]]
# The placer may shift a new cell to make room for a repair buffer, so every net of a cell that moved or changed
# size is routed again too.
proc repair_round {name script} {
  global block stage_dir
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  }
  global_route -start_incremental
  uplevel #0 $script
  detailed_placement
  set shifted 0
  dict for {cell_name place} $before {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] eq $place} { continue }
    incr shifted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "Round $name: $shifted new cells moved or resized, their nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/${name}_drc.rpt -verbose 0
  read_extraction
}
repair_round design { repair_design }
puts "After the design repair"
report_corner_slacks
repair_round timing {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}
puts "Repair buffers [expr {[llength [$block getInsts]] - $before}]"
foreach net $held_nets { $net setDoNotTouch 0 }
dict for {inst status} $statuses {
  $inst setDoNotTouch [lindex $status 1]
  $inst setPlacementStatus [lindex $status 0]
}

# Check the routing that the repair left
detailed_route -check_only -output_drc $stage_dir/drc.rpt -verbose 1
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations $violations after the repair"
if {$violations > 0} {
  error "the repair left $violations routing violations, see $stage_dir/drc.rpt"
}
write_db $stage_dir/$design.odb

# Report the paths into the new and changed registers on the repaired layout
read_extraction
foreach name $new_names {
  if {![regexp {\$_DFF} $name]} { continue }
  report_checks -to [get_pins [string map {[ \\[ ] \\]} $name]/D] -path_delay max -scenes SS -format end -digits 1
  report_checks -to [get_pins [string map {[ \\[ ] \\]} $name]/D] -path_delay min -scenes FF -format end -digits 1
}
