# utilization, cell mix and slack of a placed level, written to one report
proc report_placement {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set counts [dict create cells 0 flops 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      dict incr counts taps
    } else {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts cells
      regexp {_(L|R|SL)$} [$master getName] -> vt
      dict incr counts ${vt}VT
      if {[string match SDFH* [$master getName]]} { dict incr counts flops }
    }
  }
  set out [open $file w]
  puts $out [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "tap_area_um2 %.1f" $tap_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict for {key value} $counts { puts $out "$key $value" }
  puts $out [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
  puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $out
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
}

# latency of each clock at its registers, late at the slow corner and early at the fast one; clock gates
# and macros are left out, since their pins stand ahead of the registers by design
proc report_clock_tree {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} continue
    foreach side {late early} {
      set values [lsort -real [set $side]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%s %s registers %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $name $side \
        [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  close $out
  foreach scene [sta::scenes] {
    set label [$scene name]
    with_output_to_variable text { report_clock_latency -scenes $label -digits 1 }
    with_output_to_variable inside { report_clock_latency -scenes $label -digits 1 -include_internal_latency }
    set out [open $file a]
    puts $out "\nscene $label\n$text"
    puts $out "scene $label, with the latency inside hardened blocks and SRAMs\n$inside"
    close $out
  }
}

# slack, hold and size after a stage
proc report_stage {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set fixed_area 0.0
  set counts [dict create cells 0 clock_buffers 0 hold_buffers 0 fillers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master isFiller]} {
      dict incr counts fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts cells
      if {[string match clkbuf* [$inst getName]] || [string match *_leaf [$inst getName]]} { dict incr counts clock_buffers }
      if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
    }
  }
  set out [open $file w]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  dict for {key value} $counts { puts $out "$key $value" }
  puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $out [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
}

# extracted wires, handed to the timer through SPEF at each corner: extraction alone does not reach the timer
# in every layout tool, and a SPEF read without a corner serves only one
proc read_extraction {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners { read_spef -corner $corner $spef }
  } else {
    read_spef $spef
  }
}
