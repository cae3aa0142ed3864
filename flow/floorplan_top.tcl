source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/lef.tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)

read_verilog $flow_dir/synth.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# die from the placed partition's outline
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster lsd_stripe]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set die_width [expr {3 * $partition_width + 2 * $channel + 2 * $edge}]
set die_height [expr {ceil((2 * $partition_height + $spine + 2 * $edge) / $height_step) * $height_step}]
set strip [expr {$strip_share * $die_height}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, strip %.3f um" \
  $partition_width $partition_height $die_width $die_height \
  [expr {$die_height - 2 * $partition_height - 2 * $edge}] $strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions: u_stripe0 to 2 in the north row R0, u_stripe3 to 5 in the south row MX, west to east
foreach inst [get_cells -filter "ref_name == lsd_stripe"] {
  set name [get_full_name $inst]
  regexp {(\d+)} $name -> index
  set x [expr {$edge + ($index % 3) * ($partition_width + $channel)}]
  if {$index < 3} {
    place_macro -macro_name $name -location [list $x [expr {$die_height - $edge - $partition_height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $edge] -orientation MX
  }
}

# the top's SRAMs stand in the spine, centred on the eastern channel where no partition has pins, pins facing
# west to the merge logic; they sit in the part of the spine that the strip change keeps
set east_channel [expr {$edge + 2 * $partition_width + $channel}]
set spine_bottom [expr {$edge + $partition_height}]
set spine_kept [expr {$die_height - 2 * $partition_height - 2 * $edge - $strip}]
set x [expr {$east_channel + $channel / 2}]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "lsd_stripe"} { lappend srams [list [$inst getName] $master] }
}
foreach sram [lsort -index 0 $srams] {
  lassign $sram name master
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$x == $east_channel + $channel / 2} { set x [expr {$x - $width / 2}] }
  place_macro -macro_name $name -location [list $x [expr {$spine_bottom + max(0, ($spine_kept - $height) / 2)}]] -orientation R0
  set x [expr {$x + $width + 2 * $macro_halo}]
}

# well taps and end caps, with rows cut round the partitions and SRAMs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# west and east pins in the southern part of the spine band, which keeps its place after the strip change
set spine_bottom [expr {$edge + $partition_height + $pin_margin}]
set spine_kept [expr {$edge + $partition_height + $spine_after_strip - $pin_margin}]
set_io_pin_constraint -pin_names [lmap port [get_ports {pix_*}] { get_full_name $port }] \
  -region left:$spine_bottom-$spine_kept
set_io_pin_constraint -pin_names [lmap port [get_ports {seg_*}] { get_full_name $port }] \
  -region right:$spine_bottom-$spine_kept

# north pins over the two north-row channels, whose wires run down to the spine
set west_channel [expr {$edge + $partition_width}]
set north [lsort -dictionary [lmap port [get_ports {vc_*}] { get_full_name $port }]]
set half [expr {[llength $north] / 2}]
set_io_pin_constraint -pin_names [lrange $north 0 [expr {$half - 1}]] \
  -region top:[expr {$west_channel + $pin_margin}]-[expr {$west_channel + $channel - $pin_margin}]
set_io_pin_constraint -pin_names [lrange $north $half end] \
  -region top:[expr {$east_channel + $pin_margin}]-[expr {$east_channel + $channel - $pin_margin}]

# south pins under the two south-row channels: clk_core and the first half of the scan ports to the west,
# clk_noc and the rest to the east
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  if {$chain < $scan_ports / 2} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names [concat $south_west_pins $west_scan] \
  -region bottom:[expr {$west_channel + $pin_margin}]-[expr {$west_channel + $channel - $pin_margin}]
set_io_pin_constraint -pin_names [concat $south_east_pins $east_scan] \
  -region bottom:[expr {$east_channel + $pin_margin}]-[expr {$east_channel + $channel - $pin_margin}]

# pins kept off the M5 supply straps, whose via stacks reach down to the rail at the edge and leave
# a pin beside them no way in
set excludes {}
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  foreach side {bottom top} {
    lappend excludes -exclude $side:[expr {$x - $pin_keepout}]-[expr {$x + 2 * $strap_width + $strap_spacing + $pin_keepout}]
  }
}

# the channel spans hold about as many pins as they have every second track, so pins take every track
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks \
  {*}$excludes

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
