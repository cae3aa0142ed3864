source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/6_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# hold of the shift paths, which the func constraints leave untimed because scan_en is 0 there: scan_en
# reaches scan flops near the clock root sooner than their late branch of the tree
read_extraction $platform/rcx_patterns.rules $flow_dir/6_3_before_shift.spef
if {[info exists port_budgets_at_corner_means] && $port_budgets_at_corner_means} {
  source flow/port_budgets.tcl
  port_budgets_at_corner_means $sdc_shift {*}$timing_corners
}
report_stage $flow_dir/6_3_before_shift.rpt
lassign [split $signal_layers -] bottom_layer top_layer
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
routed_repair $platform/rcx_patterns.rules $bottom_layer $top_layer $hold_margin 0 $hold_options
check_placement

write_db $flow_dir/6_3_eco_shift.odb
write_def $flow_dir/6_3_eco_shift.def
read_extraction $platform/rcx_patterns.rules $flow_dir/6_3_eco_shift.spef
report_stage $flow_dir/6_3_eco_shift.rpt
