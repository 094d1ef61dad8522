# Raster partition clock trees

source flow/open_design.tcl
source flow/report_tools.tcl
source flow/clock_tools.tcl
source flow/spares.tcl

# Split the clock gates whose registers spread along the band, then size every gate up, as in the tile
split_clock_gates clk $clock_gate_span
size_clock_gates $clock_gate_cell

# Move each SRAM clock gate beside the clock pin that it drives, on the channel side of its SRAM
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_gates 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} { continue }
  set sram_box [$sram getBBox]
  foreach pin {rclk wclk} {
    set iterm [$sram findITerm $pin]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM pin [$sram getName]/$pin has no clock gate of its own"
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set halo [expr {int($macro_halo * $dbu)}]
    if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
      set x [expr {[$sram_box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$sram_box xMax] + $halo}]
    }
    $gate setLocation $x $pin_y
    incr moved_gates
  }
}
puts "SRAM clock gates placed beside their pins: $moved_gates"

# Put the register clock's lockup latch back beside its scan output pin, where its arm runs
# Placement had moved it 15 um down the east strip, and the arm along that row took 70 ps longer once
# routed, so that the latch came 146 ps after the register clock's mean at FF.
set register_lockup [$block findInst scan_lockup_$register_lockup_chain]
set pin_box [[lindex [[$block findBTerm scan_out\[$register_lockup_chain\]] getBPins] 0] getBBox]
set core [$block getCoreArea]
$register_lockup setLocation [lindex [$register_lockup getLocation] 0] \
  [expr {min([$pin_box yMin], [$core yMax] - [[$register_lockup getMaster] getHeight])}]

# Add the spare cells, and legalize with the moved gates and the latch
place_spare_cells
detailed_placement
puts [format "Register clock lockup latch at y = %.2f um" [expr {double([[$register_lockup getBBox] yMin]) / $dbu}]]

# Ask for the SRAMs' clock pins ahead of the registers, which the tree builds as skew on purpose, through
# each pin's own gate
# Their inputs need 50 ps of hold at every corner, which an early SRAM clock meets with few hold buffers,
# while the read data then leaves early and needs hold buffers of its own: the lead balances the two.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
  -filter "direction == input && is_clock"]
puts "SRAM clock pins [llength $sram_clock_pins], $sram_clock_lead ps ahead of the registers"
set_clock_latency -$sram_clock_lead $sram_clock_pins

# Ask for the port registers behind clock gates ahead of the others
# Balanced on placement estimates, those branches came 50 to 70 ps after the mean once routed, and a port
# register may stray 50 ps from it.
set gated_port_clock_pins {}
set interface_inputs [get_ports {prim_* l2_* cfg_*} -filter "direction == input"]
set interface_outputs [get_ports {prim_* l2_* cfg_*} -filter "direction == output"]
set port_registers [concat \
  [get_fanout -from $interface_inputs -endpoints_only -only_cells] \
  [get_fanin -to $interface_outputs -startpoints_only -only_cells]]
foreach register [lsort -unique $port_registers] {
  if {[get_full_name $register] eq ""} { continue }
  foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        lappend gated_port_clock_pins $pin
      }
    }
  }
}
puts "Gated port register clock pins [llength $gated_port_clock_pins], $gated_port_clock_lead ps ahead of the registers"
set_clock_latency -$gated_port_clock_lead $gated_port_clock_pins

# Take the register clock's lockup latch off its clock until the trees are built
# The register clock's chain ends on a latch beside scan_out[23] at the east edge, 650 um beyond its other
# registers, and the builder balanced all of them against that one sink.
set register_lockup_clock [$register_lockup findITerm CLK]
$register_lockup_clock disconnect

# Build both trees: clk from the middle of the north edge to the registers, the SRAMs and the tiles'
# clock pins, balanced against the tiles' insertion delay from their views, and reg_clk from the west
# edge, which the builder balances against clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $kit_clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter -latency_as_skew {*}$clock_tree_options
unset_clock_latency $sram_clock_pins
unset_clock_latency $gated_port_clock_pins

# Find the register clock tree's root, ahead of which its delay goes
set register_tree_root [get_pins -of_objects [get_nets -of_objects [get_ports reg_clk]] -filter "direction == input"]

# Hang the register clock's lockup latch on an arm of its own from the port along the row
# Routed, the arm takes about as long as the register clock's tree with its delay, so it starts at the port.
create_ndr -name clock_arm -width "[string map {- :} $clock_layers] *2" -spacing "[string map {- :} $clock_layers] *2"
build_clock_arm [[[ord::get_db_block] findBTerm reg_clk] getNet] $register_lockup_clock $clock_arm_buffer \
  $clock_arm_spacing [[$register_lockup getBBox] yMin] clock_arm

# Match reg_clk to clk at the registers: delay the register clock's root, one clock buffer at a time,
# until its mean arrival at SS is within the tolerance of the core clock's
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set added 0
set lag [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival reg_clk SS]}]
while {$lag > $register_clock_tolerance && $added < 30} {
  insert_buffer -load_pins $register_tree_root -buffer_cell $clock_root_buffer -buffer_name reg_clk_delay \
    -net_name reg_clk_delay
  incr added
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival reg_clk SS]}]
}
detailed_placement
puts [format "Register clock root delayed by %d buffers, mean arrival %.1f ps before clk at SS" $added $lag]
puts [format "Register clock lockup latch at %.1f ps, register mean %.1f ps at SS" \
  [clock_arrival [get_pins [$register_lockup getName]/CLK] SS] [mean_clock_arrival reg_clk SS]]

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

# Mark the spare flops too, now that the tree is built
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $stage_dir/$design.odb

# Report timing, the trees, the SRAMs' clock arrival and area
estimate_parasitics -placement
puts "After repair"
report_stage
report_sram_clocks $sram_clock_pins
report_corner_paths 10
