# Raster tile constraints

# Pick the mode
# Sign-off names func or shift. Synthesis and layout name none and get the flow mode, in which scan_en is left
# free at the core clock, so that shift paths get their hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set port_drivers [expr {![info exists ::sdc_port_drivers] || $::sdc_port_drivers}]

# Core clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in the functional mode: only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high in the shift mode: only the chains are timed, at the shift clock.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the tile's registers. Every output of the tile leaves a register,
# and every input reaches its first register through little logic, so the top gets most of each cycle where it has
# a long wire or a macro on its side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Primitive chain
# A chain port goes straight to the neighbour tile's register over a channel of 10 um with no buffer. The sender
# keeps 300 ps (clock to output, and a buffered wire across the tile, since the beat register also feeds the
# triangle queue near the west edge), the receiver 570 ps (the ready input fans out to the enables of both beat
# registers), and 100 ps is left for the clock skew between tiles and 30 ps for uncertainty. So an input is late by
# the sender's share plus the skew, and an output has the receiver's share plus the skew.
set chain_inputs [get_ports {chain_in_valid chain_in_data* chain_in_last chain_in_abort chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_valid chain_out_data* chain_out_last chain_out_abort}]
set_input_delay {*}$core -max 400 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 670 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# Tile buffer
# The read address and enables leave a tile register, pass the top's multiplexer and about five hold buffers in
# front of the SRAM (its pins need 50 ps of hold), and meet the SRAM's 50 ps setup: 600 ps is left for that and
# the skew to the SRAM's clock pin. Read data comes 240 ps after the SRAM's clock (218 ps, derated by 10%), then
# crosses some 50 um to the tile's input register: 400 ps covers that and the skew. Write data, enables and
# addresses take the read address's path. The tile keeps 370 ps out and 570 ps in, so both halves of the round
# trip close in one cycle.
set buffer_outputs [get_ports {buf_ds_ren buf_col_ren buf_raddr* buf_ds_wen buf_col_wen buf_waddr* buf_ds_wdata* buf_col_wdata* buf_ds_wbe* buf_col_wbe*}]
set buffer_inputs [get_ports {buf_ds_rdata* buf_col_rdata*}]
set_output_delay {*}$core -max 600 $buffer_outputs
set_output_delay {*}$core -min 0 $buffer_outputs
set_input_delay {*}$core -max 400 $buffer_inputs
set_input_delay {*}$core -min 0 $buffer_inputs

# Status
# The idle flag and the fragment counts go to the bin engine and the counters in the middle of the top, up to
# 500 um away from the end tiles, so the top takes 650 ps of buffered wire.
set status_outputs [get_ports {tile_idle stat_quad stat_fragments*}]
set_output_delay {*}$core -max 650 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Reset and tile number
# The reset comes from the last stage of the top's reset tree, which may sit 300 um away. The tile number is tied
# at the top and never switches; it takes the same budget, so that its paths stay timed.
set_input_delay {*}$core -max 500 [get_ports {rst_n tile_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n tile_id[*]}]

# Scan
# scan_en comes from the west edge through the top's buffer tree, about 1000 um to tile 11. A chain enters from
# the west neighbour's lockup latch, which opens on the falling edge, so scan_in arrives after 60% of the period.
# scan_out leaves this tile's lockup latch and gets 25% of the period for the neighbour's scan input.
set_input_delay {*}$core -max 750 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # Give scan_en five core cycles in the flow mode, which leaves it free only for the hold repair of the chains.
    # The tester changes it only while the clocks run at the 10 ns shift period, and a tree to some 7,000 scan
    # enable pins after 1000 um of wire does not fit in one core cycle.
    # Both counts are in the capturing clock's periods (-end), as in the partition's constraints; with the
    # core clock alone, that changes nothing.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -end -from [get_ports scan_en]
}
set_input_delay {*}$core -max [expr {0.6 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
