source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# markers left by a route, as its report lists them
proc route_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# signal wires from M2 up, with M1 for pin access only; a route that has not closed by the last
# iteration stops with its markers in the report rather than running on
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $flow_dir/6_2_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1

# a route that stops with markers left goes on from its wires in a further call, up to twice; one that closed is
# not routed again
for {set again 1} {$again <= 2 && [route_markers $drc_report] > 0} {incr again} {
  puts "detailed route: [route_markers $drc_report] markers left, further call $again"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}

# hold on extracted wires at both corners, each round with the changed nets routed again, until a route
# meets hold; setup is left to the stages before. A route with markers left cannot be extracted, and stops
# at its checkpoint
set markers [route_markers $drc_report]
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
for {set round 1} {$round <= $hold_rounds && $markers <= $route_markers_allowed} {incr round} {
  read_extraction $platform/rcx_patterns.rules $flow_dir/6_2_route.spef
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold round %d: worst hold %.1f ps on extracted wires" $round $hold]
  if {$hold >= 0} break
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
  set markers [route_markers $drc_report]
}
puts "detailed route: $markers markers left"

# antennas left by the route
if {[check_antennas -report_file $flow_dir/6_2_antenna.rpt] > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
  check_antennas -report_file $flow_dir/6_2_antenna.rpt
}

write_db $flow_dir/6_2_detail_route.odb
write_def $flow_dir/6_2_detail_route.def
