source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# a route that overflows stops here, ahead of the detailed route
global_route -congestion_report_file $flow_dir/6_1_congestion.rpt -verbose

# repair on global-route parasitics, with the routes of the changed nets updated
estimate_parasitics -global_routing
report_stage $flow_dir/6_1_before_repair.rpt
global_route -start_incremental
repair_design
# revision B's repair, an ECO, changes cells of the failing paths alone: sizing every cell together closed its
# setup (+7 ps) but was taken back for the hold slack that it cost, which left -127 ps on the merge's read select
set setup_options {}
if {[info exists keep_logic] && $keep_logic} { lappend setup_options -few_cells }
repair_timing -setup {*}$setup_options
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_1_congestion.rpt

# the kit has no antenna rules today; a rule that is added is repaired here, ahead of the detailed route
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

estimate_parasitics -global_routing
write_db $flow_dir/6_1_global_route.odb
report_clock_tree $flow_dir/6_1_clock.rpt
report_stage $flow_dir/6_1_global_route.rpt
