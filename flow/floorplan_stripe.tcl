source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/lef.tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)

read_verilog $flow_dir/synth.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# area after the scan swap: each flop counted at the size of its SDFH twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline at the target utilization, taps included; tall enough for three row buffers
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set buffer_master [$db findMaster fakeram_256x64]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set bank_master [$db findMaster fakeram7_64x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set least_height [expr {3 * $buffer_height + 2 * $buffer_gap + $macro_halo}]
for {set pass 0} {$pass < 2} {incr pass} {
  set height [expr {max(sqrt($core_area), $least_height)}]
  set height [expr {ceil($height / $height_step) * $height_step}]
  set width [expr {ceil($core_area / $height / $width_step) * $width_step}]
  set taps [expr {round($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
puts [format "outline: %d flops, cells %.0f um2 after scan, macros %.0f um2, core %.3f x %.3f um" \
  $flops $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# segment table: 2x2 banks at the north-east corner, pin edges facing the centre channel; the rows of banks
# stand apart, since wires to the pins at their abutting corners broke the spacing to the other bank
set banks [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] { get_full_name $inst }]]
set right_x [expr {$width - $bank_width}]
set left_x [expr {$right_x - $bank_channel - $bank_width}]
set top_y [expr {$height - $bank_height}]
set bottom_y [expr {$height - 2 * $bank_height - $bank_gap}]
place_macro -macro_name [lindex $banks 0] -location [list $left_x $top_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $right_x $top_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $left_x $bottom_y] -orientation MY
place_macro -macro_name [lindex $banks 3] -location [list $right_x $bottom_y] -orientation R0

# row buffers: two columns of three at the west edge in data-flow order, pins facing east
set buffers [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] { get_full_name $inst }]]
set ordered {}
foreach key $row_buffer_order {
  set found [lsearch -all -inline $buffers *$key*]
  if {[llength $found] == 1} { lappend ordered [lindex $found 0] }
}
if {[llength $ordered] != [llength $buffers]} {
  set ordered $buffers
}
foreach name $ordered index {0 1 2 3 4 5} {
  set column [expr {$index / 3}]
  set x [expr {$column * ($buffer_width + $buffer_channel)}]
  set y [expr {$height - ($index % 3 + 1) * $buffer_height - ($index % 3) * $buffer_gap}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# well taps and end caps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the south edge in three groups
foreach {patterns from to} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$from * $width}]-[expr {$to * $width}]
}

# pins kept off the M5 supply straps, whose via stacks reach down to the rail at the edge and leave
# a pin beside them no way in
set excludes {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend excludes -exclude bottom:[expr {$x - $pin_keepout}]-[expr {$x + 2 * $strap_width + $strap_spacing + $pin_keepout}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude top:* {*}$excludes

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
