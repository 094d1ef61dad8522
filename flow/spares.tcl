# Spare cells of the top

# Place one set above each tile, at the middle of the band between the tiles and the SRAMs
# Every input is tied low through the set's own tie cells. Gates and tie nets are marked do-not-touch so
# that no repair sizes, buffers or removes them; the flops stay unmarked, since the tree builder stops on a
# marked flop, and their tied clocks keep them off the tree and off the scan chains.
proc place_spare_cells {} {
  global spare_cells spare_tie_cell tile_master sram_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set tiles {}
  set tile_top 0
  set sram_bottom 1e12
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} {
      lappend tiles $inst
      set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    } elseif {$name eq $sram_master} {
      set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set y [expr {($tile_top + $sram_bottom) / 2}]

  set sets 0
  set cells 0
  foreach tile $tiles {
    set box [$tile getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set prefix "spare_$sets"

    # Create the tie cells and their nets
    set ties {}
    foreach side {0 1} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] "${prefix}_tie_$side"]
      set net [odb::dbNet_create $block "${prefix}_low_$side"]
      [$tie findITerm L] connect $net
      $tie setLocation [expr {$x + ($side - 1) * int(1.0 * $dbu)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      lappend ties $net
      incr cells
    }

    # Create the cells, tie their inputs and leave their outputs open
    set index 0
    foreach {role master_name} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
      set tie_net [lindex $ties [expr {$index % 2}]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
      }
      $inst setLocation [expr {$x + (($index % 6) - 3) * int(1.5 * $dbu)}] [expr {int($y) + (($index / 6) - 1) * int(0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
      if {![string match SDF* $master_name]} { $inst setDoNotTouch 1 }
      incr index
      incr cells
    }
    foreach net $ties { $net setDoNotTouch 1 }
    incr sets
  }
  global_connect
  puts [format "Spare cells %d in %d sets, at y = %.1f um" $cells $sets [expr {$y / $dbu}]]
}
