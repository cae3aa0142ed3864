source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)

# revision A's routed top as signed off, in the folder above revision B's own
read_db [file dirname $flow_dir]/final.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# strip given to the neighbour, a whole number of rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shift [expr {round($strip_share * [$die dy])}]
if {$shift % $row_height} {
  error "strip of [expr {double($shift) / $dbu}] um is not a whole number of rows"
}
set die_width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy] - $shift) / $dbu}]
puts [format "revision B: die %.3f x %.3f um, strip %.3f um (%d rows)" $die_width $height \
  [expr {double($shift) / $dbu}] [expr {$shift / $row_height}]]

# pins as revision A placed them, to compare at the end
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set pins_before [pin_shapes $block]

# fillers, taps, wires, guides and the grid of revision A go
set removed [dict create fillers 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    odb::dbInst_destroy $inst
    dict incr removed fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
    dict incr removed taps
  }
}
dict set removed wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict incr removed wires
  }
  $net clearGuides
}
pdngen -ripup

# a buffer is taken out with the net on its output, whose loads return to the buffer's input net. The output
# net stays instead where it carries a port, or where the input net is named after it with a suffix, because
# a clock gate's leaf buffer was put in on the driver's side of the original net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} { return 0 }
  set keep $input
  set drop $output
  set stem [$output getName]
  set named_after [expr {[string first ${stem}_ [$input getName]] == 0}]
  if {[llength [$output getBTerms]] || $named_after} {
    set keep $output
    set drop $input
  }
  if {[llength [$drop getBTerms]]} { return 0 }
  foreach pin [$inst getITerms] { $pin disconnect }
  odb::dbInst_destroy $inst
  foreach pin [$drop getITerms] {
    $pin disconnect
    $pin connect $keep
  }
  odb::dbNet_destroy $drop
  return 1
}

# clock tree and hold buffers of revision A, which belong to its placement
proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[string match BUF* [$master getName]] && [$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"}
}
set clock_buffers {}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  if {[regexp {^clkbuf_|^port_clock_|_leaf\d*$|_clock\d*$} $name] && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    lappend clock_buffers $inst
  } elseif {[regexp {^hold\d+$} $name]} {
    lappend hold_buffers $inst
  }
}
foreach kind {clock hold} {
  set count 0
  set kept {}
  foreach inst [set ${kind}_buffers] {
    set name [$inst getName]
    if {[remove_buffer $inst]} { incr count } else { lappend kept $name }
  }
  dict set removed ${kind}_buffers $count
  if {[llength $kept]} { puts "$kind buffers kept, each between two ports or open: [lrange $kept 0 19]" }
}
puts "removed from revision A: $removed"

# the spine between the partition rows, before the north row moves
set middle [expr {[$die yMin] + [$die dy] / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lsd_stripe"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set squeeze [expr {double($spine_top - $spine_bottom - $shift) / ($spine_top - $spine_bottom)}]

# north-row partitions move down whole, and the north pins with the edge, keeping x, layer and shape
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y < $middle} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $shift}]
  $inst setPlacementStatus $status
  puts "[$inst getName] moved to [expr {double($x) / $dbu}] [expr {double($y - $shift) / $dbu}]"
}
set north {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} continue
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
      lappend north [$bterm getName]
    }
  }
}
puts "north pins moved down: [llength $north]"

# the smaller outline, its rows and tracks, taps and grid
initialize_floorplan -die_area [list 0 0 $die_width $height] -core_area [list 0 0 $die_width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# the top's own cells keep revision A's places: those north of the spine move down with the north row, those in
# the spine move in proportion to its new height, and all are legalized again
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y >= $spine_top} {
    $inst setLocation $x [expr {$y - $shift}]
  } elseif {$y > $spine_bottom} {
    $inst setLocation $x [expr {$spine_bottom + round(($y - $spine_bottom) * $squeeze)}]
  }
}
detailed_placement
source flow/grid_top.tcl

# electrical and setup repair with ideal clocks, then legalized, as revision A's detailed placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# every pin where revision A had it, the north pins moved down by the strip
set moved 0
dict for {name shapes} [pin_shapes $block] {
  set expected [dict get $pins_before $name]
  if {$name in $north} {
    set expected [lmap shape $expected {
      lassign $shape layer x0 y0 x1 y1
      list $layer $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]
    }]
  }
  if {$shapes ne $expected} {
    puts "pin $name at $shapes, expected $expected"
    incr moved
  }
}
if {$moved || [dict size [pin_shapes $block]] != [dict size $pins_before]} {
  error "$moved pins differ from revision A's places"
}

estimate_parasitics -placement
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
source flow/report.tcl
report_placement $flow_dir/4_place.rpt
