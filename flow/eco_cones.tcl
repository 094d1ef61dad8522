# ECO: changed cones into the routed top

set ::clock_tree_built 1
source flow/open_design.tcl
source $::env(ECO_CONES)

set dbu [$tech getDbUnitsPerMicron]
set scan_twin {}
foreach {plain scan} $kit_scan_twins {
  foreach vt $kit_vts { dict set scan_twin ${plain}_ASAP7_75t_$vt ${scan}_ASAP7_75t_$vt }
}
set start_insts [llength [$block getInsts]]
set touched_nets {}
set new_insts {}

# Return the database net that a token of the cone file names, making new nets as they are met
proc token_net {token} {
  set block [ord::get_db_block]
  lassign $token kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "no port $first in the database" }
      set net [$bterm getNet]

      # Take an input port's held net at the output of its port buffer, which keeps the port's load
      if {[$net isDoNotTouch]} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          error "port $first has a held net without a single port buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        set net [[lindex [lmap iterm [$buffer getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] getNet]
      }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "no instance $first in the database" }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_1_1_[$inst getId]_$second"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "unknown token $token"
}

# Return an instance's place in microns
proc inst_place {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Return whether a net drives only registers, so that a new sink on it moves no tile or SRAM pin
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Make the cone cells
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin token} $connections {
    set net [token_net $token]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
  lappend new_insts $inst
}
puts "Cone cells [llength $eco_cells]"

# Make the new registers as scan flops, clocked like their nearest sibling
# A sibling is a register of the base that the new netlist clocks from the same source, so the new
# register joins the same gate or the same ungated tree, on a leaf that drives registers alone.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name connections siblings

  # Escape the brackets as the netlist reader stored the other registers' names, or readers of the DEF take them
  # for bus bits
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin token} $connections {
    set net [token_net $token]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
  lappend new_insts $inst
  lappend new_registers $inst $siblings
}

# Place each new cell at the mean of the pins of the base that it reaches, through other new cells where
# it reaches none; the placement stage then takes it to the nearest free site
set places {}
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $new_insts $other_inst] >= 0} { continue }
      lassign [inst_place $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $places $inst] && $round == 0} { continue }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $places $other_inst]} {
          lassign [dict get $places $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] && ![dict exists $places $inst]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places $inst]} { error "no place found for [$inst getName]" }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Clock and stitch each new register beside its nearest sibling
# The sibling's scan output feeds the new register, which then feeds the flop that followed the sibling, so
# the register joins the sibling's chain, one of the top's own.
foreach {inst siblings} $new_registers {
  lassign [inst_place $inst] x y
  set best ""
  set best_distance 1e9
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} { continue }
    set clock_net [[$sibling findITerm CLK] getNet]
    set scan_out [[$sibling findITerm QN] getNet]
    if {$clock_net eq "NULL" || $scan_out eq "NULL" || ![drives_registers_only $clock_net]} { continue }
    set next {}
    foreach iterm [$scan_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { continue }
    lassign [inst_place $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $sibling $clock_net $scan_out [lindex $next 0]]
    }
  }
  if {$best eq ""} { error "no sibling with a register leaf and a chain for [$inst getName]" }
  lassign $best sibling clock_net scan_out next_si
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  [$inst findITerm SI] connect $scan_out
  set next_net [[$inst findITerm QN] getNet]
  $next_si disconnect
  $next_si connect $next_net
  lappend touched_nets [$clock_net getName] [$scan_out getName] [$next_net getName] [[[$sibling findITerm SE] getNet] getName]
  puts [format "Register %s: clock %s, chain after %s and before %s, %.1f um from the sibling" [$inst getName] \
    [$clock_net getName] [$sibling getName] [[$next_si getInst] getName] $best_distance]
}

# Take each changed register's input from its new cone
set old_nets {}
foreach point $eco_points {
  lassign $point name pin token
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no register $name in the database" }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set net [token_net $token]
  $iterm disconnect
  $iterm connect $net
  lappend old_nets $old_net
  lappend touched_nets [$net getName]
  puts "Point $name/$pin: [$old_net getName] replaced by [$net getName]"
}

# Sweep the gates that now drive nothing, back through the old cones
set removed {}
set removed_nets_seen {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact $removed_nets_seen [set key [$net getName]]] >= 0} { continue }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} { continue }
  if {$driver ne ""} {
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master_name] || [$driver isBlock] || [$driver isDoNotTouch]} { continue }
    if {[info exists spare_pattern] && [regexp $spare_pattern [$driver getName]]} { continue }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && ![$iterm isOutputSignal] && ![$iterm isSpecial]} {
        lappend work $input_net
        lappend touched_nets [$input_net getName]
      }
    }
    lappend removed "[$driver getName] $master_name"
    odb::dbInst_destroy $driver
  }
  lappend removed_nets_seen $key
  odb::dbNet_destroy $net
}
foreach line $removed { puts "Removed $line" }

# Record the counts and the nets that the routing stage takes up again
set touched [lsort -unique [lmap name $touched_nets {if {[$block findNet $name] eq "NULL"} continue; set name}]]
set file [open $stage_dir/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file
set file [open $stage_dir/new_insts.txt w]
puts $file [join [lmap inst $new_insts {$inst getName}] "\n"]
close $file
puts "Cells added [llength $new_insts], removed [llength $removed], nets touched [llength $touched]"
puts "Cells [llength [$block getInsts]] against $start_insts at the start"

write_db $stage_dir/$design.odb
