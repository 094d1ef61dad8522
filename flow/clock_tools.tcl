# Clock tree helpers

# Size every clock gate to one cell ahead of the tree, and legalize
# Synthesis maps every gate to ICGx1 RVT, which is too weak to drive its registers alone: the tree then puts a
# buffer behind most gates, and the gated branches set the tree's latency.
proc size_clock_gates {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set resized 0
  foreach inst [$block getInsts] {
    if {[regexp {^ICGx\d+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr resized
    }
  }
  detailed_placement
  puts "Resized $resized clock gates to $cell"
}

# Split every gate of one clock whose registers spread further than max_span along the row into copies, one for
# each stretch of at most max_span, placed at the middle of its registers, and legalize
# The bin engine's gates enable 256 registers each across 100 to 600 um of the band. The tree below such a
# gate took 90 to 135 ps, and the builder then matched that latency at every other register and tile pin.
proc split_clock_gates {clock_net max_span} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set copies 0
  set split 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} { continue }
    if {[[[$gate findITerm CLK] getNet] getName] ne $clock_net} { continue }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $sinks] < 2} { continue }

    # Cut along the longer side of the registers' box into equal stretches
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set span [expr {max($width, $height) / double($dbu)}]
    if {$span <= $max_span} { continue }
    set parts [expr {int(ceil($span / $max_span))}]
    set low [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink $axis}]]
    set step [expr {max($width, $height) / double($parts)}]
    set groups [lrepeat $parts {}]
    foreach sink $sinks {
      set part [expr {min($parts - 1, int(([lindex $sink $axis] - $low) / $step))}]
      lset groups $part [concat [lindex $groups $part] [list $sink]]
    }

    # Keep the first stretch on the gate and give each other one a copy with the same clock and enables
    set part 0
    foreach group $groups {
      if {![llength $group]} { continue }
      incr part
      set x [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 0}] +]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 1}] +]]] / [llength $group])}]
      if {$part == 1} {
        $gate setLocation $x $y
        continue
      }
      set name "[$gate getName]_part$part"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr split
  }
  global_connect
  detailed_placement
  puts "Split $split clock gates into $copies more copies, at most $max_span um of registers each"
}

# Feed one far sink of a clock through an arm of its own: a chain of clock buffers from a net of the tree, about
# spacing apart along a row, kept as built
# The builder would balance every register of the clock against such a sink, so it is taken off the clock
# before the tree is built and hung on its arm afterwards.
proc build_clock_arm {net sink_iterm cell spacing y rule} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set start [[[$driver getInst] getBBox] xMax]
  } else {
    set start [[[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] xMax]
  }
  set end [expr {[[[$sink_iterm getInst] getBBox] xMin] - [$master getWidth]}]
  set count [expr {max(1, int(ceil(abs($end - $start) / ($spacing * $dbu))))}]
  set name [lindex [split [[$sink_iterm getInst] getName] /] end]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_arm_buffer_$index"]
    $buffer setLocation [expr {round($start + ($end - $start) * double($index) / max(1, $count - 1))}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_arm_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$index < $count - 1} { assign_ndr -ndr $rule -net [$net getName] }
  }
  $sink_iterm connect $net
  detailed_placement
  set_dont_touch [get_cells "${name}_arm_buffer_*"]
  set_dont_touch [get_nets "${name}_arm_clock_*"]
  puts [format "Clock arm to %s: %d buffers over %.0f um" [$sink_iterm getName] $count \
    [expr {abs($end - $start) / double($dbu)}]]
}
