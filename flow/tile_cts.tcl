# Raster tile clock tree

source flow/open_design.tcl
source flow/report_tools.tcl
source flow/clock_tools.tcl

# Size the clock gates up ahead of the tree
# With the synthesized ICGx1 RVT, the tree put a buffer behind most of the tile's 358 gates, and the
# registers' mean latency at SS was 44 ps longer than with ICGx3 SLVT once routed.
size_clock_gates $clock_gate_cell

# Build one tree from the clk pin on the north edge
# The clock wires are priced on M5, whose resistance is well below the platform's average.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $kit_clock_buffers -max_skew $clock_max_skew

# Time with the tree: propagated clocks, and port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "Before repair"
report_corner_slacks

# Repair setup at SS, then hold at SS and FF with a margin, and legalize
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $stage_dir/$design.odb

# Report the tree, timing and area
estimate_parasitics -placement
puts "After repair"
report_stage
report_clock_skew -digits 1
report_corner_paths 10
