# Tile layout with hold repair at a chosen margin

source flow/open_design.tcl

# Repair hold with ideal clocks at the margin given, which inserts buffers named by the repair
estimate_parasitics -placement
set margin $::env(HOLD_MARGIN)
puts "Repairing hold with a margin of $margin ps"
repair_timing -hold -hold_margin $margin -max_buffer_percent 40

# Swap logic cells to SLVT where asked, one cell in every two
if {[info exists ::env(SLVT_SWAP)] && $::env(SLVT_SWAP)} {
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt] || [string match TAPCELL* $name]} { continue }
    if {[incr index] % 2} { continue }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
  }
  puts "Swapped $swapped cells to SLVT"
}

write_def $::env(BAD_DEF)
