# Threshold voltage and hold buffer check of a placed level

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/settings_asap7.tcl
source flow/settings_$design.tcl
file mkdir $out_dir

# Read the views and the layout
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
if {$design eq "raster_partition"} {
  read_lef $kit_sram_lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "Checking cells of $design in $::env(DEF)"

set failures 0
proc item {name ok figure} {
  global failures
  puts [format "%-4s %-52s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure]
  if {!$ok} { incr failures }
}

# Count standard cells by threshold voltage, with the hold buffers and their area
# Taps, fillers and decaps are left out of every count, since they carry no logic; hold buffers are the
# instances that the hold repair names hold<N>, unless HOLD_PATTERN gives another pattern.
set hold_pattern {^hold[0-9]+$}
if {[info exists ::env(HOLD_PATTERN)] && $::env(HOLD_PATTERN) ne ""} {
  set hold_pattern $::env(HOLD_PATTERN)
}
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set tiles 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "raster_tile"} { incr tiles }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $vt
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt [dict get $counts SL]
item "every standard cell has a known threshold voltage" [expr {$unknown eq "" && $cells > 0}] \
  "$cells cells, [llength $unknown] unknown [lrange [lsort -unique $unknown] 0 3]"

# Check this level's SLVT share
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
item "SLVT at most 35% of the cells of $design" [expr {$share <= 35.0}] \
  [format "%.1f%% (%d SLVT, %d LVT, %d RVT)" $share $slvt [dict get $counts L] [dict get $counts R]]

# Check hold buffers against the tile's cell area
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set hold_figure [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $hold_share $hold_cells $hold_area $cell_area]
if {$design eq "raster_tile"} {
  # A layout before hold repair has no such buffers, and its figure would say nothing
  item "hold buffers found" [expr {$hold_cells > 0}] "$hold_cells instances match $hold_pattern"
  item "hold buffers under 8% of the tile's cell area" [expr {$hold_share < 8.0}] $hold_figure
} else {
  puts "     hold buffers of $design: $hold_figure, for information"
}

# Add the tiles' cells for the whole partition
if {$design eq "raster_partition"} {
  set file [open $::env(TILE_CELLS)]
  set tile_line [gets $file]
  close $file
  if {![regexp {^cells (\d+) slvt (\d+)} $tile_line -> tile_cells tile_slvt]} {
    error "no cell counts in $::env(TILE_CELLS)"
  }
  set all_cells [expr {$cells + $tiles * $tile_cells}]
  set all_slvt [expr {$slvt + $tiles * $tile_slvt}]
  set all_share [expr {100.0 * $all_slvt / $all_cells}]
  item "tiles in the partition" [expr {$tiles > 0}] "$tiles tiles of $tile_cells cells"
  item "SLVT at most 35% of the partition's cells" [expr {$all_share <= 35.0}] \
    [format "%.1f%% (%d SLVT of %d cells, %d tiles and the top)" $all_share $all_slvt $all_cells $tiles]
}

# Check the spare cells: one complete set above each tile, every input tied low, every output open
if {[info exists spare_pattern]} {
  set roles [dict create]
  foreach {role master_name} $spare_cells { dict set roles $role $master_name }
  set sets [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp "${spare_pattern}(.*)\$" [$inst getName] -> role]} { continue }
    regexp {^spare_([0-9]+)_} [$inst getName] -> index
    set master_name [[$inst getMaster] getName]
    if {[string match tie_* $role]} {
      if {$master_name ne $spare_tie_cell} { lappend faults "[$inst getName] is $master_name" }
      continue
    }
    if {![dict exists $roles $role] || [dict get $roles $role] ne $master_name} {
      lappend faults "[$inst getName] is $master_name"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_cell} {
          lappend faults "[$inst getName]/[$mterm getName] not tied"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/[$mterm getName] drives a load"
      }
    }
    dict lappend sets $index $role
  }
  set complete 0
  dict for {index found} $sets {
    if {[lsort $found] eq [lsort [dict keys $roles]]} { incr complete } else { lappend faults "set $index incomplete" }
  }
  item "spare cell sets, one above each tile" [expr {$complete == $tiles && $tiles > 0}] "$complete complete sets for $tiles tiles"
  item "spare cells tied and unloaded" [expr {$faults eq ""}] "[llength $faults] faults [lrange $faults 0 3]"
}

# Write the counts for the level above
set file [open $out_dir/cells.txt w]
puts $file "cells $cells slvt $slvt cell_area [format %.2f $cell_area] hold_cells $hold_cells hold_area [format %.2f $hold_area]"
close $file

if {$failures > 0} {
  puts "Cell check of $design: FAILED, $failures misses"
  exit 1
}
puts "Cell check of $design: passed"
