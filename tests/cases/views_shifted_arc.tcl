# Timing view with one shifted arc
# Usage: tclsh views_shifted_arc.tcl VIEW BAD_VIEW PIN SHIFT
# Copies a Liberty view and adds SHIFT ps to every clock-to-output delay of output PIN, early and late, so that
# the view gives that port a later output than the routed level does.

lassign $argv source target pin_name shift
set in [open $source r]
set out [open $target w]
set depth 0
set pin_depth -1
set arc_depth -1
set table_depth -1
set arc_lines {}
set tables 0
set pin_pattern "^\\s*pin\\(\"?$pin_name\"?\\)\\s*\\{"

# Add the shift to every number in the quoted lists of a line
proc shifted {line shift} {
  set result ""
  while {[regexp -indices {"([^"]*)"} $line -> quoted]} {
    lassign $quoted first last
    set numbers [lmap value [split [string range $line $first $last] ,] { format %.2f [expr {$value + $shift}] }]
    append result [string range $line 0 [expr {$first - 1}]] [join $numbers ,] \"
    set line [string range $line [expr {$last + 2}] end]
  }
  return "$result$line"
}

# Copy the file, holding back each timing group of the pin until its type is known
while {[gets $in line] >= 0} {
  if {$pin_depth == -1 && [regexp $pin_pattern $line]} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $arc_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc_depth $depth
  }
  if {$arc_depth >= 0} {
    lappend arc_lines $line
  } else {
    puts $out $line
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$arc_depth >= 0 && $depth == $arc_depth} {
    set rising [expr {[lsearch -regexp $arc_lines {timing_type\s*:\s*rising_edge\s*;}] >= 0}]
    set inside 0
    foreach arc_line $arc_lines {
      if {$rising && [regexp {^\s*cell_(rise|fall)\(} $arc_line]} {
        set inside 1
        incr tables
      } elseif {$inside && [regexp {^\s*\}} $arc_line]} {
        set inside 0
      } elseif {$inside && [regexp {values\(} $arc_line] || $inside && [regexp {^\s*"} $arc_line]} {
        set arc_line [shifted $arc_line $shift]
      }
      puts $out $arc_line
    }
    set arc_lines {}
    set arc_depth -1
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    set pin_depth -2
  }
}
close $in
close $out
if {$tables == 0} {
  puts "views shifted arc: no clock-to-output table of $pin_name in $source"
  exit 1
}
puts "views shifted arc: $tables clock-to-output tables of $pin_name moved by $shift ps in $target"
