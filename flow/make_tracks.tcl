# Routing tracks of the kit

foreach {layer grid} $kit_tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Add M2 tracks row by row, because the cells' pins sit between fixed rails
lassign $kit_m2_x_tracks x_offset x_pitch
foreach y_offset $kit_m2_row_offsets {
  make_tracks M2 -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $kit_row_height
}
