# Tile DEF with one chain pin moved

source flow/settings_asap7.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Move the east pin of one chain pair two M4 tracks north, so that its partner is no longer level
set pin chain_out_data\[100\]
set box [[lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {double([$box xMax]) / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.096}]
puts "Moving $pin to ($x, $y)"
place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
write_def $::env(BAD_DEF)
exit
