# Raster partition constraints

# Pick the mode
# Sign-off names func or shift. Synthesis and layout name none and get the flow mode, in which scan_en is left
# free at the functional clocks, so that shift paths get their hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set port_drivers [expr {![info exists ::sdc_port_drivers] || $::sdc_port_drivers}]

# Clocks
# The chip's clock controller divides reg_clk from clk and delivers both with aligned rising edges, so both
# are defined on their ports and timed together. Both run at 100 MHz while the chains shift.
if {$mode eq "shift"} {
    set core_period 10000
    set register_period 10000
} else {
    set core_period 1000
    set register_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock port arrival difference
# The integration notes allow the edges at the clk and reg_clk ports to differ by up to 20 ps, which the
# partition's own tree cannot see, so it is added to the uncertainty of every crossing, both ways.
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -setup 50 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 28 -from [get_clocks $from] -to [get_clocks $to]
}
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

# Derate the SRAMs by 10%, since their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Primitive input
set_input_delay {*}$core -max 450 [get_ports {prim_valid prim_data* prim_last prim_abort}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid prim_data* prim_last prim_abort}]
set_output_delay {*}$core -max 450 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# L2 master
set_input_delay {*}$core -max 400 [get_ports l2_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports l2_* -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports l2_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports l2_* -filter "direction == output"]

# Registers
set_input_delay {*}$register -max 1000 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$register -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$register -max 1000 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$register -min 0 [get_ports cfg_* -filter "direction == output"]

# Resets
# Each reset enters on the west edge beside the interface of its clock, is registered at the boundary and takes
# that interface's budget.
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 1000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# Scan
# Chain ports give the tester a quarter of the period each way; chains 0 to 22 belong to the core clock and
# chain 23 to the register clock.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # Give scan_en five core cycles in the flow mode, which leaves it free only for the hold repair of the chains.
    # The tester changes it only while both clocks run at the 10 ns shift period, and its tree to every scan flop
    # of the partition does not fit in one core cycle. Five core cycles are also within the shift period for
    # the register clock's captures.
    # Both counts are in the capturing clock's periods (-end), so that the hold check falls on the launch
    # edge at reg_clk endpoints as well as at clk ones.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -end -from [get_ports scan_en]
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs {*}[get_ports scan_in\[$chain\]]
    lappend core_scan_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]
