# Raster partition clock trees

source flow/open_design.tcl
source flow/report_tools.tcl

# Ask for the SRAMs' clock pins ahead of the registers, which the tree builds as skew on purpose
# Their inputs need 50 ps of hold at every corner, and an early SRAM clock meets that with few hold
# buffers while the write path and the read data still have time to spare in the cycle.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
  -filter "direction == input && is_clock"]
puts "SRAM clock pins [llength $sram_clock_pins], $sram_clock_lead ps ahead of the registers"
set_clock_latency -$sram_clock_lead $sram_clock_pins

# Ask for the register clock's lockup latch late, so that its tree stays in the register block
set lockup_pins {}
foreach pin [all_registers -clock reg_clk -clock_pins] {
  if {[string match scan_lockup_* [get_full_name $pin]]} { lappend lockup_pins $pin }
}
puts "Register clock lockup latches [llength $lockup_pins], $register_lockup_lag ps after the registers"
set_clock_latency $register_lockup_lag $lockup_pins

# Build both trees: clk from the middle of the north edge to the registers, the SRAMs and the tiles'
# clock pins, balanced against the tiles' insertion delay from their views, and reg_clk from the west
# edge, which the builder balances against clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $kit_clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter -latency_as_skew
unset_clock_latency $sram_clock_pins
unset_clock_latency $lockup_pins

# Match reg_clk to clk at the registers: delay the register clock's root, one clock buffer at a time,
# until its mean arrival at SS is within the tolerance of the core clock's
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set added 0
set lag [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival reg_clk SS]}]
while {$lag > $register_clock_tolerance && $added < 30} {
  insert_buffer -net reg_clk -buffer_cell $clock_root_buffer -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr added
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival reg_clk SS]}]
}
detailed_placement
puts [format "Register clock root delayed by %d buffers, mean arrival %.1f ps before clk at SS" $added $lag]

# Time with the trees: propagated clocks, and port budgets from the mean arrival at the registers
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

# Report timing, the trees, the SRAMs' clock arrival and area
estimate_parasitics -placement
puts "After repair"
report_stage
report_sram_clocks $sram_clock_pins
report_corner_paths 10
