# Scan chain trace of a netlist

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set chain_limit 5000
source flow/settings_asap7.tcl
source flow/settings_$design.tcl
file mkdir $out_dir

# Read the views and the netlist
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
if {$design eq "raster_partition"} {
  read_lef $kit_sram_lef
  read_lef $::env(TILE_LEF)
}
puts "Reading netlist $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# Read the tile's own chains, which the top passes through
set tile_chains {}
if {[info exists tile_scan_chains]} {
  set file [open $::env(TILE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+) inversions (\d+) latches (\d+)} $line -> chain clock flops inversions latches]} {
      dict set tile_chains $chain [dict create flops $flops inversions $inversions latches $latches]
    }
  }
  close $file
  puts "Read [dict size $tile_chains] tile chains from $::env(TILE_CHAINS)"
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "none"
    }
  }
  return "none"
}

# Find the scan loads of a net: scan inputs of flops, latch inputs, tile chain inputs and
# scan output ports, looking through buffers and inverters; each load comes with the
# number of inverters on the way. The depth allows for the repeaters that carry a chain
# along the whole partition.
proc scan_loads {net inversions depth} {
  global tile_master
  set loads {}
  if {$net eq "NULL" || $depth > 64} { return $loads }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend loads [list latch $inst $inversions]
    } elseif {[info exists tile_master] && $master eq $tile_master && [string match scan_in* $pin]} {
      lappend loads [list tile $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $loads
}

# Follow each chain from its input port to its output port
set failures 0
set visited [dict create]
set report {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach in_port $chain_ports {
  regexp {\[(\d+)\]} $in_port -> chain
  set net [[$block findBTerm $in_port] getNet]
  set flops 0
  set inversions 0
  set latches 0
  set tiles 0
  set clocks {}
  set last ""
  set last_kind ""
  set problem ""
  while {1} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [expr {$last eq "" ? $in_port : $last}]"
      break
    }
    lassign [lindex $loads 0] kind object hop_inversions
    incr inversions $hop_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { set problem "ends on $object" }
      break
    }
    if {$kind eq "tile"} {
      set tile_pin [[$object getMTerm] getName]
      set tile [$object getInst]
      if {$tile_pin ne "scan_in\[$chain\]" || ![dict exists $tile_chains $chain]} {
        set problem "enters [$tile getName] at $tile_pin"
        break
      }
      incr flops [dict get $tile_chains $chain flops]
      incr inversions [dict get $tile_chains $chain inversions]
      incr latches [dict get $tile_chains $chain latches]
      incr tiles
      dict set clocks [clock_root [$tile findITerm clk]] 1
      set last "[$tile getName]/scan_out\[$chain\]"
      set last_kind tile
      set net [[$tile findITerm scan_out\[$chain\]] getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      set problem "meets $name twice"
      break
    }
    dict set visited $name $chain
    set last $name
    set last_kind $kind
    dict set clocks [clock_root [$object findITerm CLK]] 1
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      incr latches
      set net [[$object findITerm Q] getNet]
    }
  }

  # Check the chain's ending and clock; a tile's chain ends on its own lockup latch
  if {$problem eq "" && $flops == 0} {
    set problem "no flops"
  }
  if {$problem eq "" && $last_kind ni {latch tile}} {
    set problem "no lockup latch at the output"
  }
  if {$problem eq "" && [dict size $clocks] > 1} {
    set problem "flops of several clocks: [dict keys $clocks]"
  }
  set clock [expr {[dict size $clocks] > 0 ? [lindex [dict keys $clocks] 0] : "none"}]
  if {$problem eq ""} {
    puts [format "chain %2d: %5d flops, %5d inversions, %2d latches, %2d tiles, clock %s" $chain $flops $inversions $latches $tiles $clock]
    lappend report "chain $chain clock $clock flops $flops inversions $inversions latches $latches"
    if {$flops > $chain_limit} {
      puts "chain $chain: TOO LONG, $flops flops against at most $chain_limit"
      incr failures
    }
  } else {
    puts "chain $chain: BROKEN, $problem"
    incr failures
  }
}

# Check that every scan flop of this level lies on exactly one chain, and every spare flop on none
set scan_flops 0
set spare_flops 0
set missed {}
set chained_spares {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[info exists spare_pattern] && [regexp $spare_pattern [$inst getName]]} {
    incr spare_flops
    if {[dict exists $visited [$inst getName]]} { lappend chained_spares [$inst getName] }
    continue
  }
  incr scan_flops
  if {![dict exists $visited [$inst getName]]} { lappend missed [$inst getName] }
}
puts "Scan flops of $design: $scan_flops, [llength $missed] on no chain [lrange $missed 0 4]"
if {$missed ne "" || $scan_flops == 0} { incr failures }
if {[info exists spare_pattern]} {
  puts "Spare flops of $design: $spare_flops, [llength $chained_spares] on a chain [lrange $chained_spares 0 4]"
  if {$chained_spares ne ""} { incr failures }
}

# Write the chains for the shift simulation
set file [open $out_dir/chains.txt w]
puts $file [join $report "\n"]
close $file
set file [open $out_dir/chains.svh w]
puts $file "// Scan chains of $design, written by scripts/scan_chains.tcl from $::env(NETLIST)"
puts $file "localparam string DESIGN = \"$design\";"
puts $file "localparam int CHAINS = [llength $report];"
puts $file "localparam int CHAIN_FLOPS \[CHAINS\] = '{[join [lmap line $report {lindex $line 5}] {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join [lmap line $report {expr {[lindex $line 7] % 2}}] {, }]};"
puts $file "localparam int CHAIN_LATCHES \[CHAINS\] = '{[join [lmap line $report {lindex $line 9}] {, }]};"
close $file

if {$failures > 0} {
  puts "Scan chain trace of $design: FAILED, $failures problems"
  exit 1
}
puts "Scan chain trace of $design: [llength $report] chains, all $scan_flops flops of this level on a chain"
