# Late clock into one tile copy
# Usage: tclsh flat_late_tile.tcl TOP_SPEF BAD_SPEF TILE FACTOR
# Copies the top's SPEF and multiplies every resistance of the net that drives the clk pin of tile copy TILE
# by FACTOR, so that this tile's clock arrives far later than its neighbours'.

lassign $argv source target tile factor
set instance "gen_tile\\\[$tile\\\]\\.u_tile"
set pin_key ""
set section ""
set net_lines {}
set nets_changed {}
set resistors 0

set in [open $source r]
set out [open $target w]

# Write a net, with its resistances scaled if it drives the tile's clock pin
proc flush_net {} {
  global out net_lines pin_key factor nets_changed resistors
  set drives_clock 0
  foreach line $net_lines {
    if {$pin_key ne "" && [string first "*I $pin_key:clk I" $line] == 0} { set drives_clock 1 }
  }
  set in_resistors 0
  foreach line $net_lines {
    if {$drives_clock} {
      if {[string match "\*RES*" $line]} {
        set in_resistors 1
      } elseif {$in_resistors && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> nodes value]} {
        set line "$nodes [format %.6g [expr {$value * $factor}]]"
        incr resistors
      }
    }
    puts $out $line
  }
  if {$drives_clock} { lappend nets_changed [lindex [split [lindex $net_lines 0]] 1] }
  set net_lines {}
}

# Copy the file, finding the tile's name key and the nets
while {[gets $in line] >= 0} {
  if {[string match "\*NAME_MAP*" $line]} {
    set section map
  } elseif {[string match "\*D_NET *" $line]} {
    set section net
  }
  if {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $instance} {
    set pin_key $key
  }
  if {$section eq "net"} {
    lappend net_lines $line
    if {[string match "\*END*" $line]} {
      flush_net
      set section ""
    }
    continue
  }
  puts $out $line
}
close $in
close $out

if {$pin_key eq ""} {
  puts "flat_late_tile: $instance is not in the name map of $source"
  exit 1
}
if {[llength $nets_changed] != 1 || $resistors == 0} {
  puts "flat_late_tile: found [llength $nets_changed] nets into $instance/clk with $resistors resistors, not one"
  exit 1
}
puts "flat_late_tile: net $nets_changed into $instance/clk, $resistors resistors multiplied by $factor, written to $target"
