# Tile chain list with 495 flops a chain, as 16 chains a tile gave

# Keep each chain's clock, inversions and latches, and give it 495 flops, which makes 5,940 through 12 tiles
lassign $argv chains bad_chains
set file [open $chains]
set text [read $file]
close $file
set lines {}
foreach line [split [string trim $text] "\n"] {
  if {![regsub {flops \d+} $line {flops 495} line]} {
    puts "unparsed line in $chains: $line"
    exit 1
  }
  lappend lines $line
}
puts "Writing [llength $lines] tile chains of 495 flops to $bad_chains"
set file [open $bad_chains w]
puts $file [join $lines "\n"]
close $file
