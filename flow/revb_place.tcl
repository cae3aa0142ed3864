source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# revision B gives the north strip of the die to the neighbour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set strip [expr {$strip_share * $die_height}]
set shift [expr {round($strip * $dbu)}]
set height [expr {$die_height - $strip}]
puts [format "revision B: die %.3f x %.3f um, strip %.3f um" $die_width $height $strip]

# grid, taps and cell places of revision A go; partitions and pins stay as placed
pdngen -ripup
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# north-row partitions move down whole, and the north pins with the edge at the same x
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die dy] / 2} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin] - $shift) / $dbu}]]
  }
}
foreach port [get_ports {vc_*}] {
  foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
    }
  }
}

initialize_floorplan -die_area [list 0 0 $die_width $height] -core_area [list 0 0 $die_width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/grid_top.tcl

# the top placed again from its revision A netlist
global_placement -timing_driven -skip_io -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

file mkdir $flow_dir/revb
write_db $flow_dir/revb/4_place.odb
write_def $flow_dir/revb/4_place.def
