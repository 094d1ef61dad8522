# Pin placement procedures

# Expand name[a:b] into its bits in the order written
proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

# Return the track positions in microns along one edge, inside the share
# [from, to] of its length, that keep clear of the supply wires on the layer
proc free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set length [$die dx]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set length [$die dy]
  }
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  # Collect the supply wires on the layer as intervals along the edge
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} { continue }
        if {$edge eq "north" || $edge eq "south"} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  # Keep clear of the pins already placed on the layer
  set pin_clearance [expr {[$layer getWidth] + [$layer getSpacing]}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} { continue }
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} { continue }
        if {$edge eq "north" || $edge eq "south"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend blocked [list [expr {$centre - $pin_clearance}] [expr {$centre + $pin_clearance}]]
      }
    }
  }

  set first [expr {$low + $from * $length}]
  set last [expr {$low + $to * $length}]
  set free {}
  foreach track $tracks {
    if {$track < $first || $track > $last} { continue }
    set clear 1
    foreach interval $blocked {
      if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend free [expr {double($track) / $dbu}] }
  }
  return $free
}

# Pick count positions spread evenly over the free tracks
proc spread_positions {free count} {
  set available [llength $free]
  if {$count > $available} {
    error "$count pins need more than the $available free tracks"
  }
  if {$count == 1} { return [list [lindex $free [expr {$available / 2}]]] }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [lindex $free [expr {int(double($i) * ($available - 1) / ($count - 1))}]]
  }
  return $positions
}

# Place one pin on an edge at a position along it
proc place_edge_pin {pin layer edge position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  switch $edge {
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}
