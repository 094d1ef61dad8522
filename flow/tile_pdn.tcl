# Raster tile power grid

source flow/open_design.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2 and M5 straps to the die edge, which become the tile's supply pins
define_pdn_grid -name tile_grid -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers [list M2 $strap_layer]
pdngen

write_db $stage_dir/$design.odb
