# Raster partition power grid

source flow/open_design.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid: rails, straps on M5 to M7 down to the rails, and the M8 and M9 mesh
define_pdn_grid -name top_grid -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
foreach {layer strap} $power_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid top_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M7 M8}

# Space the cuts between M6 and M7 and between M8 and M9, whose default arrays break the via spacing rules
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M5 strap pins from the M6 straps that cross them
define_pdn_grid -name tile_grid -macro -cells $tile_master
add_pdn_connect -grid tile_grid -layers {M5 M6}

# Cross the SRAMs' M4 supply bars with M5 straps of their own, and join them to the M8 mesh through M6 and M7
# straps of their own
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -starts_with POWER
lassign $sram_strap layer width spacing pitch offset
add_pdn_stripe -grid sram_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
foreach {layer strap} $sram_upper_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid sram_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M7 M8}

pdngen

# Write the feed points where each bump's pad meets the M9 straps of its rail
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half [expr {$bump_pad / 2.0}]
set sources [open $stage_dir/power_sources.toml w]
puts $sources "# Supply feed points of $design on its M9 straps under the bump pads, from flow/top_pdn.tcl"
puts $sources "\[power\]"
foreach {net_name origin} $bump_origins {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($corner) / $dbu}}]
      }
    }
  }
  set points {}
  set pads 0
  lassign $origin x_origin y_origin
  for {set x $x_origin} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_origin} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set pad_points 0
      foreach strap $straps {
        lassign $strap strap_xmin strap_ymin strap_xmax strap_ymax
        set low [expr {max($strap_xmin, $x - $half)}]
        set high [expr {min($strap_xmax, $x + $half)}]
        if {$low >= $high} { continue }
        for {set point [expr {$y - $half}]} {$point <= $y + $half + 1e-6} {set point [expr {$point + $source_step}]} {
          if {$point >= $strap_ymin && $point <= $strap_ymax} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] $point]
            incr pad_points
          }
        }
      }
      if {$pad_points == 0} { error "the $net_name bump at ($x, $y) meets no M9 strap" }
      incr pads
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [llength $points] feed points under $pads bumps"
}
close $sources

write_db $stage_dir/$design.odb
