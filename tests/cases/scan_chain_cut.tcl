# Tile netlist with one scan chain cut

# Tie the scan input of the first scan flop low, which cuts its chain in two
lassign $argv netlist bad_netlist
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices {SDFH\w+ +(\S+) +\([^;]*?\.SI\(([^)]+)\)} $text -> flop net]} {
  puts "no scan flop in $netlist"
  exit 1
}
puts "Cutting the chain at [string range $text {*}$flop], away from [string range $text {*}$net]"
set text [string replace $text {*}$net "1'b0"]
set file [open $bad_netlist w]
puts -nonewline $file $text
close $file
