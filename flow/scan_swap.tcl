source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
read_db $flow_dir/2_pdn.odb

# each DFFHQN becomes the SDFH of its drive and threshold, under the same name; SDFH has QN only,
# so the chains invert, and SI stays open until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

global_connect
write_db $flow_dir/3_scan.odb
write_def $flow_dir/3_scan.def
