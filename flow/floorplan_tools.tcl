# Floorplan procedures

# Return the area of the standard cells, each plain flop counted at the size
# of its scan twin, and the number of flops
proc scan_sized_area {} {
  global kit_scan_twins kit_vts
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set twin_area {}
  foreach {plain scan} $kit_scan_twins {
    foreach vt $kit_vts {
      set master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        dict set twin_area ${plain}_ASAP7_75t_$vt [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }
  set area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {[dict exists $twin_area $name]} {
      set area [expr {$area + [dict get $twin_area $name]}]
      incr flops
    } else {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return [list $area $flops]
}

# Round a length in microns down to a multiple of a grid
proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

# Follow nets from a pin through at most depth cells, forward from an output or
# backward from an input, and return the first pin of a block of the given
# master whose name matches the pattern, as {instance pin}, or nothing
proc trace_to_block {iterm master_name pin_pattern depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
  set next {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} { continue }
    set io [$other getIoType]
    if {($forward && $io ne "INPUT") || (!$forward && $io ne "OUTPUT")} { continue }
    set inst [$other getInst]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pin_pattern [[$other getMTerm] getName]]} {
      return [list $inst [[$other getMTerm] getName]]
    }
    if {[[$inst getMaster] isBlock]} { continue }
    foreach pin [$inst getITerms] {
      if {[$pin isSpecial]} { continue }
      if {($forward && [$pin getIoType] eq "OUTPUT") || (!$forward && [$pin getIoType] eq "INPUT")} {
        lappend next $pin
      }
    }
  }
  if {$depth > 0} {
    foreach pin $next {
      set found [trace_to_block $pin $master_name $pin_pattern [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return {}
}
