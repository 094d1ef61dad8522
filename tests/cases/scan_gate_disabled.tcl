# Tile netlist with one clock gate left out of scan

# Tie the test enable of the first clock gate low, so that its flops shift only when the gate is enabled
lassign $argv netlist bad_netlist
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices {ICGx\w+ +(\S+) +\([^;]*?\.SE\(([^)]+)\)} $text -> gate net]} {
  puts "no clock gate with a test enable in $netlist"
  exit 1
}
puts "Tying the test enable of [string range $text {*}$gate] low, away from [string range $text {*}$net]"
set text [string replace $text {*}$net "1'b0"]
set file [open $bad_netlist w]
puts -nonewline $file $text
close $file
