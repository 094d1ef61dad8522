# Scan flop swap

source flow/open_design.tcl

# Find the scan enable, which every scan flop takes
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in $design" }

# Swap each plain flop for its scan twin; the instance is made again under the
# same name, because the twin has two more pins
set twin {}
foreach {plain scan} $kit_scan_twins {
  foreach vt $kit_vts {
    dict set twin ${plain}_ASAP7_75t_$vt ${scan}_ASAP7_75t_$vt
  }
}
set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin $master_name]} {
    if {[regexp {^DFF} $master_name]} {
      lappend plain_left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twin $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Join the test enable of clock gates that synthesis tied off
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} { continue }
  $test_enable disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
  $test_enable connect $scan_enable
  incr gates
}
global_connect
puts "Joined $gates clock gates to scan_en"

# Stop on any register that has no scan twin
if {$plain_left ne ""} {
  error "[llength $plain_left] registers have no scan twin: [lrange $plain_left 0 9]"
}

write_db $stage_dir/$design.odb
