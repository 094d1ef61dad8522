# Floorplan and scan check of a placed level

set design $::env(DESIGN)
source flow/settings_asap7.tcl
source flow/settings_$design.tcl

# Read the views and the placed DEF
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
if {$design eq "raster_partition"} {
  read_lef $kit_sram_lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc item {name ok figure} {
  global failures
  puts [format "%-4s %-44s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure]
  if {!$ok} { incr failures }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Return the edge that a pin touches, or "inside"
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc pin_offset {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Check that ports matching a pattern all lie on one edge
proc check_side {pattern edge} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    incr count
    if {[pin_edge $bterm] ne $edge} { lappend wrong [$bterm getName] }
  }
  item "pins $pattern on the $edge edge" [expr {$count > 0 && $wrong eq ""}] \
    "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Check that each west pin has its east partner at the same offset and layer
proc check_pairs {west_prefix east_prefix} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $west_prefix* $name]} { continue }
    set partner [$block findBTerm $east_prefix[string range $name [string length $west_prefix] end]]
    incr count
    if {$partner eq "NULL" || [pin_offset $bterm] != [pin_offset $partner] || [pin_layer $bterm] ne [pin_layer $partner]} {
      lappend wrong $name
    }
  }
  item "pins $west_prefix* level with $east_prefix*" [expr {$count > 0 && $wrong eq ""}] \
    "$count pairs, [llength $wrong] apart [lrange $wrong 0 3]"
}

# Sort the instances into flops, other logic, physical cells and blocks
set flops 0
set scan_flops 0
set logic_area 0.0
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
  lappend std_cells $inst
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
  if {[regexp {^SDF} [$master getName]]} { incr scan_flops }
}

# Find the next element of a scan chain on a net, through at most depth buffers:
# a flop's scan input, a lockup latch, a tile's scan input or a scan output port
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      return [list latch [[$inst findITerm Q] getNet]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      return [list tile [[$inst findITerm scan_out\[$chain\]] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} $master]} {
        set found [chain_next [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# Follow one scan chain from its input port; return {flops tiles output}
proc trace_chain {port_name} {
  global block
  set net [[$block findBTerm $port_name] getNet]
  set flops 0
  set tiles 0
  while {$net ne "" && $net ne "NULL"} {
    lassign [chain_next $net 64] kind next
    switch $kind {
      flop { incr flops }
      tile { incr tiles }
      port { return [list $flops $tiles $next] }
      latch {}
      default { break }
    }
    set net $next
  }
  return [list $flops $tiles ""]
}

puts "Checking $design in $::env(DEF)"

# Scan
item "every flop is a scan flop" [expr {$flops > 0 && $flops == $scan_flops}] "$scan_flops scan flops of $flops flops"
set chained 0
set broken {}
set longest 0
set chains [lsort -integer [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] ? $chain : [continue]}
}]]
foreach chain $chains {
  lassign [trace_chain scan_in\[$chain\]] chain_flops chain_tiles output
  puts [format "     chain %2d: %5d flops, %2d tiles, ends at %s" $chain $chain_flops $chain_tiles $output]
  if {$output ne "scan_out\[$chain\]"} { lappend broken $chain }
  incr chained $chain_flops
  set longest [expr {max($longest, $chain_flops)}]
}
item "every chain reaches its scan output" [expr {$broken eq ""}] "[llength $broken] broken [lrange $broken 0 3]"
item "every scan flop on a chain" [expr {$chained == $scan_flops}] "$chained of $scan_flops, longest chain $longest flops"

# Routing layers
set max_layer [expr {$design eq "raster_tile" ? "M5" : "M7"}]
item "highest signal layer" [expr {$max_signal_layer eq $max_layer && [lindex [split $signal_layers -] 1] eq $max_layer}] \
  "$signal_layers in the settings, $max_layer required"
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] ni {POWER GROUND} && [[[ord::get_db_tech] findLayer [pin_layer $bterm]] getRoutingLevel] > $max_level ? [$bterm getName] : [continue]}
}]
item "signal pins at or below $max_layer" [expr {$high_pins eq ""}] "[llength $high_pins] above [lrange $high_pins 0 3]"

if {$design eq "raster_tile"} {
  # Utilization
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100 * $logic_area / $core_area}]
  item "utilization setting" [expr {$core_utilization == 0.58}] "$core_utilization"
  # The floorplan sizes the core at 58% of the synthesized cell area; port buffers and the placement
  # repair then add a few points, so the placed figure lies from the 58% target up to 4 points above it.
  item "placed utilization 58% to 62%" [expr {$utilization >= 58 && $utilization <= 62}] [format "%.1f%% (%.0f of %.0f um2)" $utilization $logic_area $core_area]

  # Pin sides and offsets
  check_side chain_in_* west
  check_side scan_in* west
  check_side chain_out_* east
  check_side scan_out* east
  foreach pattern {buf_* tile_idle stat_* {tile_id\[*} clk} { check_side $pattern north }
  check_pairs chain_in_ chain_out_
  check_pairs scan_in scan_out

  # Supply pins on M5 straps
  set supply_layers {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  item "supply pins on M5" [expr {[lsort -unique $supply_layers] eq "M5"}] "[lsort -unique $supply_layers]"
} else {
  # Tiles in one row along the south edge, west to east along the chain
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]}}]]
  set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
  item "tiles and SRAMs" [expr {[llength $tiles] in {12 16} && [llength $srams] == 4 * [llength $tiles]}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs"
  set south [lmap tile $tiles {expr {[[$tile getBBox] yMin] == [$die yMin] ? [continue] : [$tile getName]}}]
  item "tiles on the south edge" [expr {$south eq ""}] "[llength $south] off it"
  set chain_breaks 0
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set net [[[lindex $tiles $index] findITerm chain_out_valid] getNet]
    set next [[[lindex $tiles [expr {$index + 1}]] findITerm chain_in_valid] getNet]
    if {$net eq "NULL" || $net ne $next} { incr chain_breaks }
  }
  item "chain runs west to east" [expr {$chain_breaks == 0}] "$chain_breaks tiles out of order"
  set channels {}
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    lappend channels [um [expr {[[[lindex $tiles [expr {$index + 1}]] getBBox] xMin] - [[[lindex $tiles $index] getBBox] xMax]}]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  item "channels between tiles at most 10 um" [expr {$widest <= 10.0 && $narrowest > 0 && $max_tile_channel <= 10.0}] \
    "[format %.3f $narrowest] to [format %.3f $widest] um"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  item "outline about 6:1" [expr {$aspect >= 5.0 && $aspect <= 7.0}] [format "%.2f:1, %.1f x %.1f um" $aspect [um [$die dx]] [um [$die dy]]]

  # Orientation: tiles unturned, SRAMs upright in mirrored pairs whose pins face one channel
  set turned [lmap tile $tiles {expr {[$tile getOrient] eq "R0" ? [continue] : [$tile getName]}}]
  item "tiles in R0" [expr {$turned eq ""}] "[llength $turned] turned"
  set sideways [lmap sram $srams {expr {[$sram getOrient] in {R0 MY} ? [continue] : [$sram getName]}}]
  item "SRAMs upright" [expr {$sideways eq ""}] "[llength $sideways] turned"
  set unpaired 0
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
  for {set index 0} {$index < [llength $by_x]} {incr index 2} {
    set west_sram [lindex $by_x $index]
    set east_sram [lindex $by_x [expr {$index + 1}]]
    if {$east_sram eq "" || [$west_sram getOrient] ne "MY" || [$east_sram getOrient] ne "R0" \
        || [[$west_sram getBBox] yMin] != [[$east_sram getBBox] yMin]} {
      incr unpaired
    }
  }
  item "SRAM pairs mirrored, pins facing" [expr {$unpaired == 0}] "[expr {[llength $srams] / 2}] pairs, $unpaired not"
  set misplaced 0
  for {set index 0} {$index < [llength $by_x]} {incr index} {
    set tile_box [[lindex $tiles [expr {$index / 4}]] getBBox]
    set box [[lindex $by_x $index] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set half_channel [expr {round($tile_channel * $dbu / 2)}]
    if {$centre < [$tile_box xMin] - $half_channel || $centre > [$tile_box xMax] + $half_channel || [$box yMin] < [$tile_box yMax]} {
      incr misplaced
    }
  }
  item "four SRAMs above each tile" [expr {$misplaced == 0}] "$misplaced outside their column"

  # Keep-outs: no cell within the halo of a macro or in a channel between tiles
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach inst $std_cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo \
          && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  item "macro halos of $macro_halo um free of cells" [expr {$intruders == 0}] "$intruders cells inside"
  set in_channels 0
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set left [[[lindex $tiles $index] getBBox] xMax]
    set right [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]
    set top [[[lindex $tiles $index] getBBox] yMax]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] < $top} { incr in_channels }
    }
  }
  item "channels free of cells" [expr {$in_channels == 0}] "$in_channels cells"

  # Pin sides
  foreach pattern {prim_* cfg_* reg_clk rst_n reg_rst_n scan_in*} { check_side $pattern west }
  check_side scan_out* east
  check_side l2_* north
  check_side clk north
  set off_middle 0
  foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]] && [$bterm getName] ne "clk"} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set share [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]
    if {$share < 0.25 || $share > 0.75} { incr off_middle }
  }
  item "l2_ and clk in the middle half of the north edge" [expr {$off_middle == 0}] "$off_middle outside"
}

if {$failures > 0} {
  puts "Floorplan check of $design: $failures misses"
  exit 1
}
puts "Floorplan check of $design: all items met"
exit 0
