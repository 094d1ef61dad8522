# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

# Read the slow corner's cells, macros last
# The first library sets the units (ps, fF), and the macros' Liberty is in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)
set_thread_count $::env(SYNTH_THREADS)

# Bar cells
# Flip-flops are DFFHQN only, since each has an SDFH twin for the scan swap after the floorplan. DFFHQx4 has no
# twin, and no scan flop has an asynchronous reset. Latches and scan cells come with the scan chains, the small
# cells are barred as in the layout flow.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the design
# Macros and hardened levels stay instances; their pins are timed by Liberty where it exists.
read_rtl -top $top -ignore_assertions -unit_per_file $::env(SYNTH_RTL)
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Keep registers as written
# Registers keep their names and hold the RTL's value, never its complement, so that equivalence and the
# register-level sign-off checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Gate clocks where it pays
# The RTL's own gates (clock_gate) stay as instantiated. Inferred ones take the same cell; their SE pin is tied
# low here and joins scan_en when the chains are stitched.
set_clock_gating -auto -cells $::env(SYNTH_CLOCK_GATE)

# Constrain
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -group_path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt

# Count cells by kind and threshold voltage
# Macros and black boxes are counted apart; the SLVT share is of standard cells.
set count [dict create cells 0 flops 0 clock_gates 0 R 0 L 0 SL 0 macros 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
        dict incr count macros
        continue
    }
    dict incr count cells
    dict incr count $vt
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
        dict incr count flops
    } elseif {[string match ICG* $ref]} {
        dict incr count clock_gates
    }
}
set summary [open $out/summary.txt w]
dict for {name value} $count {
    puts $summary "$name $value"
}
puts $summary [format "slvt_share %.3f" [expr {double([dict get $count SL]) / max(1, [dict get $count cells])}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts "synth: $top done, [dict get $count cells] cells, [dict get $count flops] flops,\
    [dict get $count SL] SLVT, [dict get $count macros] macros and boxes"
