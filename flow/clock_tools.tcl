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
