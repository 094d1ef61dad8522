# ASAP7 kit settings

set kit_dir $::env(PLATFORM_DIR)

# Technology and cell views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_vts {R L SL}
set kit_cell_lefs {}
foreach vt $kit_vts {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_sram_lef $kit_dir/lef/fakeregfile_64x64.lef

# Return the cell Liberty files of one corner: SS, TT or FF
# Where the kit ships two releases of a family, take the older one, which sign-off reads.
proc kit_libs {corner} {
  global kit_dir kit_vts
  set libs {}
  foreach vt $kit_vts {
    foreach family {AO_ OA_ SIMPLE_ INVBUF_} {
      lappend libs [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${family}${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# Corners of a stage: the slow one (SS, 0.63 V, 100 C) unless the stage names others, such as
# SS and FF for the hold repair after the clock tree; a view of one corner names that one alone
set kit_corners SS
if {[info exists ::env(CORNER)]} {
  set kit_corners $::env(CORNER)
} elseif {[info exists ::env(CORNERS)]} {
  set kit_corners $::env(CORNERS)
}
set kit_corner [lindex $kit_corners 0]
set kit_corner_libs [kit_libs $kit_corner]
set kit_corner_names {SS slow TT typical FF fast}

# The SRAM has a typical view only, which serves every corner under the SDC's 10% derate
set kit_sram_lib $kit_dir/lib/NLDM/fakeregfile_64x64.lib

# Rows and taps
set kit_site asap7sc7p5t
set kit_row_height 0.27
set kit_tap_cell TAPCELL_ASAP7_75t_R

# Placement grid of a block: eight sites, also a whole number of M5 and M3 tracks
set kit_block_grid 0.432

# Routing tracks by layer: x offset, x pitch, y offset, y pitch
set kit_tracks {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}

# M2 tracks repeat with the rows: six between the rails and one on each rail
set kit_m2_x_tracks {0.009 0.036}
set kit_m2_row_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# Cells that repair never inserts
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQNx1_*}

# Clock tree cells
# SLVT buffers: with LVT ones the partition's insertion delay at SS was 635 ps, and the derates on it alone
# spread the clock over the tiles' registers by about 95 ps.
set kit_clock_buffers {BUFx12f_ASAP7_75t_SL}

# Fillers of every threshold voltage, since a gap takes the implant of its neighbours
set kit_filler_cells {}
foreach vt $kit_vts {
  lappend kit_filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction rules of the routed metal
set kit_extraction_rules $kit_dir/rcx_patterns.rules

# Scan twins of the plain flops: D, CLK and QN keep their nets
set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
