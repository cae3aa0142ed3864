source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# signal wires from M2 up, with M1 for pin access only; a route that has not closed by the last
# iteration stops with its markers in the report rather than running on
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -output_drc $flow_dir/6_2_route_drc.rpt -verbose 1

# antennas left by the route
if {[check_antennas -report_file $flow_dir/6_2_antenna.rpt] > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/6_2_route_drc.rpt -verbose 1
  check_antennas -report_file $flow_dir/6_2_antenna.rpt
}

write_db $flow_dir/6_2_detail_route.odb
