# Partition DEF with one spare cell swept

source flow/settings_asap7.tcl
source flow/settings_raster_partition.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_lef $kit_sram_lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Remove the AOI22 of the sixth set, as a repair that swept unloaded gates would
set inst [[ord::get_db_block] findInst spare_5_aoi]
if {$inst eq "NULL"} {
  error "spare_5_aoi is not in $::env(DEF)"
}
puts "Removing [$inst getName] ([[$inst getMaster] getName])"
odb::dbInst_destroy $inst
write_def $::env(BAD_DEF)
exit
