# Placement repair and legalization

source flow/open_design.tcl

# Put a buffer on every port that switches, so that no port net meets logic inside the level, and
# keep the nets between the ports and their buffers, since later repairs would otherwise take some
# of the buffers out again
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# Repair slew, load and long wires, then setup with ideal clocks, and legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Stop on a macro outside the core or on another
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Stop on a supply net with a loose part, and on endpoints that nothing constrains
check_power_grid -net VDD
check_power_grid -net VSS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints in $design"
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Report timing at the slow corner, and area
estimate_parasitics -placement
puts "Timing at SS, 0.63 V, 100 C, ideal clocks, with the SDC's uncertainty and 5% derate"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 40 -format summary -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_design_area

# Count the cells by threshold voltage, and their share of the free core
set dbu [$tech getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    set cell_area [expr {$cell_area + $area}]
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
puts [format "Cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%), cell area %.0f um2, %.1f%% of the core outside macros" \
  $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Estimate routing overflow; the routes are not kept
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
