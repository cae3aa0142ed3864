source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/3_scan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# output registers beside their pins: the register that drives a listed output through buffers and
# inverters alone stands fixed at the pin, with the cells between, while the rest is placed round it;
# detailed placement legalizes them with the rest later. Input registers stay with the placer: fixed at
# their pins, the pixel inputs' registers took their enables' paths from -72 to -144 ps
proc is_register {inst} { [$inst getMaster] isSequential }
proc driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
  return ""
}
proc inputs {inst} {
  lmap term [$inst getITerms] { expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set at_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT"} continue
  if {![llength [lmap pattern $port_registers { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells {}
  set inst [driver $net]
  while {$inst ne "" && ![is_register $inst] && [llength [inputs $inst]] == 1} {
    lappend cells $inst
    set inst [driver [[lindex [inputs $inst] 0] getNet]]
  }
  if {$inst eq "" || ![is_register $inst]} continue
  lappend cells $inst
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
      [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setPlacementStatus FIRM
    lappend at_pins $inst
  }
}
puts "output registers: [llength $at_pins] cells fixed beside their pins for global placement"

# timing-driven at the slow corner, pins already placed
global_placement -timing_driven -skip_io -density $place_density
foreach inst $at_pins { $inst setPlacementStatus PLACED }

write_db $flow_dir/4_1_global.odb
write_def $flow_dir/4_1_global.def
