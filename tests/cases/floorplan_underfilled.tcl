# Tile DEF with its core grown until the placed utilization lies just below 58%

source flow/settings_asap7.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placed cell area, as the floorplan check counts it
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Add rows below the lowest one, each the mirror of the row above it, and move the die's south edge with them,
# so that no pin leaves its edge: only the utilization changes
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set low [lindex $rows 0]
set next [lindex $rows 1]
set site [$low getSite]
set height [$site getHeight]
set origin [$low getOrigin]
set count [$low getSiteCount]
set spacing [$low getSpacing]
set core [$block getCoreArea]
set row_area [expr {double([$core dx]) * $height / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
# The fewest rows that take the utilization under 58%
set added [expr {int(floor(($logic_area / 0.58 - $core_area) / $row_area)) + 1}]
for {set k 1} {$k <= $added} {incr k} {
  set orient [expr {$k % 2 ? [$next getOrient] : [$low getOrient]}]
  odb::dbRow_create $block "ROW_CASE_$k" $site [lindex $origin 0] [expr {[lindex $origin 1] - $k * $height}] \
    $orient HORIZONTAL $count $spacing
}
set utilization [expr {100 * $logic_area / ($core_area + $added * $row_area)}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMin] - $added * $height}] [$die xMax] [$die yMax]]
puts [format "Added %d rows: placed utilization %.2f%%" $added $utilization]
write_def $::env(BAD_DEF)
exit
