# Pin placement from the pin order

source flow/open_design.tcl
source flow/pin_tools.tcl
suppress_message PPL 70

# Read the pin order into groups: edge, layer, share of the edge and pins
set groups {}
set group {}
set source [open $pin_order_file]
while {[gets $source line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} { continue }
  set words [split [regsub -all {\s+} $line " "]]
  switch [lindex $words 0] {
    edge {
      if {$group ne ""} { lappend groups $group }
      lassign $words - edge layer from to
      set group [dict create edge $edge layer $layer from $from to $to first {} second {} align {}]
    }
    pair {
      set west [expand_pins [lindex $words 1]]
      set east [expand_pins [lindex $words 2]]
      if {[llength $west] != [llength $east]} { error "unequal pair: $line" }
      dict lappend group first {*}$west
      dict lappend group second {*}$east
    }
    pins {
      dict lappend group first {*}[expand_pins [lrange $words 1 end]]
    }
    align {
      set own [expand_pins [lindex $words 1]]
      set tile [expand_pins [lindex $words 2]]
      if {[llength $own] != [llength $tile]} { error "unequal alignment: $line" }
      foreach pin $own tile_pin $tile { dict lappend group align $pin $tile_pin }
    }
    default { error "unknown line in $pin_order_file: $line" }
  }
}
close $source
lappend groups $group

# Find the westmost and eastmost tiles, whose edge pins the aligned pins follow
set edge_tiles {}
if {[info exists tile_master]} {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]}}]]
  set edge_tiles [dict create west [lindex $tiles 0] east [lindex $tiles end]]
}
set dbu [$tech getDbUnitsPerMicron]

# Place each group: aligned pins first, then pairs that share one offset on the
# west and east edges, then single pins spread over the free tracks
set placed {}
foreach group $groups {
  set edge [dict get $group edge]
  set layer [dict get $group layer]
  foreach {pin tile_pin} [dict get $group align] {
    set box [[[dict get $edge_tiles $edge] findITerm $tile_pin] getBBox]
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_edge_pin $pin $layer $edge $position
    set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    if {abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - $position) > 0.0005} {
      error "$pin did not land level with $tile_pin at $position um"
    }
    lappend placed $pin
  }
  set first [dict get $group first]
  if {$edge eq "west+east"} {
    set free_west [free_tracks $layer west [dict get $group from] [dict get $group to]]
    set free_east [free_tracks $layer east [dict get $group from] [dict get $group to]]
    if {$free_west ne $free_east} { error "west and east tracks differ on $layer" }
    set positions [spread_positions $free_west [llength $first]]
    foreach west $first east [dict get $group second] position $positions {
      place_edge_pin $west $layer west $position
      place_edge_pin $east $layer east $position
      lappend placed $west $east
    }
  } elseif {$first ne ""} {
    set positions [spread_positions [free_tracks $layer $edge [dict get $group from] [dict get $group to]] [llength $first]]
    foreach pin $first position $positions {
      place_edge_pin $pin $layer $edge $position
      lappend placed $pin
    }
  }
  puts "Placed [expr {[llength $first] + [llength [dict get $group second]] + [llength [dict get $group align]] / 2}] pins on the $edge edge ($layer)"
}

# Check that every signal port has exactly one place
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lappend ports [$bterm getName]
}
set missing [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
set twice [lsort -unique [lmap pin [lsort $placed] {expr {[llength [lsearch -all -exact $placed $pin]] > 1 ? $pin : [continue]}}]]
set unknown [lmap pin $placed {expr {$pin in $ports ? [continue] : $pin}}]
if {$missing ne "" || $twice ne "" || $unknown ne ""} {
  error "pin order does not match the ports: missing {$missing} twice {$twice} unknown {$unknown}"
}

write_db $stage_dir/$design.odb
