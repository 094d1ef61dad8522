# Global placement

source flow/open_design.tcl

# Spread the cells for timing
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $stage_dir/$design.odb
