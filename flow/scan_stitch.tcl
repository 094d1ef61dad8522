# Scan chain stitching by location

source flow/open_design.tcl

set scan_enable [$block findNet scan_en]
set latch_master [[ord::get_db] findMaster $lockup_latch]

# Return the clock port that drives a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Join a driver pin to a load pin, making a net where the driver has none
proc join_pins {driver load} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$driver getInst] getName]_[[$driver getMTerm] getName]"]
    $driver connect $net
  }
  $load disconnect
  $load connect $net
}

# Drive an output port from a new driver; the tie cell that held it drops out
proc drive_port {port_name driver} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set tie [$pin getInst]
      $pin disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        set loaded 0
        foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && ![$other isSpecial]} { set loaded 1 } }
        if {!$loaded} { odb::dbInst_destroy $tie }
      }
    }
  }
  $driver connect $net
}

# Sort the scan flops by their clock port
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  dict lappend flops_by_clock [clock_port [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops have no chain for clock '$clock'"
  }
}

# Split each clock's flops into bands from south to north, one per chain in the order of
# the chains' input pins; each chain runs west to east through its band and ends on a
# lockup latch that opens while the clock is low
foreach {clock range} $scan_chains {
  lassign $range first last
  set flops [dict get $flops_by_clock $clock]
  set chains {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    lappend chains [list $chain [$pin_box yMin]]
  }
  set chains [lsort -integer -index 1 $chains]
  set flops [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $flops]
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index 0]
    set band [lrange $flops [expr {$index * [llength $flops] / $count}] [expr {($index + 1) * [llength $flops] / $count - 1}]]
    set band [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $band]
    set previous ""
    foreach flop $band {
      set scan_input [$flop findITerm SI]
      if {$previous eq ""} {
        $scan_input disconnect
        $scan_input connect [[$block findBTerm scan_in\[$chain\]] getNet]
      } else {
        join_pins [$previous findITerm QN] $scan_input
      }
      set previous $flop
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    join_pins [$previous findITerm QN] [$latch findITerm D]
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]

    # Place the latch beside its scan output pin: the last flop has half a period to reach the open
    # latch, while the latch output has only the port's share of the period to reach the pin
    set pin_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$latch_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$latch_master getHeight])}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    drive_port scan_out\[$chain\] [$latch findITerm Q]
    puts "Chain $chain ($clock): [llength $band] flops"
  }
}

# Join the chains that run through the tile row to the ports
if {[info exists tile_scan_chains]} {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]}}]]
  lassign $tile_scan_chains first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set tile_out [[lindex $tiles end] findITerm scan_out\[$chain\]]
    $tile_out disconnect
    drive_port scan_out\[$chain\] $tile_out
  }
  puts "Chains $first to $last: through [llength $tiles] tiles to the east edge"
}

global_connect
write_db $stage_dir/$design.odb
