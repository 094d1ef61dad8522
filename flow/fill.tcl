# Filler cells

set ::clock_tree_built 1
source flow/open_design.tcl

# Fill the gaps in the rows with fillers, which hold no metal above M1, and join their supply pins
filler_placement $kit_filler_cells
global_connect
check_placement

write_db $stage_dir/$design.odb
