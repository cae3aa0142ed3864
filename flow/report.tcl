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
