source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/6_3_eco_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# the last setup and hold misses, repaired on extracted wires at both corners with the changed nets routed again;
# this comes after the shift stage, whose rerouting can cost func a few picoseconds
read_extraction $platform/rcx_patterns.rules $flow_dir/6_3_before_eco.spef
lassign [split $signal_layers -] bottom_layer top_layer

# port budgets from each corner's mean, with the inputs' early values from the flat reading where asked
if {[info exists port_budgets_at_corner_means] && $port_budgets_at_corner_means} {
  source flow/port_budgets.tcl
  port_budgets_at_corner_means $sdc_func {*}$timing_corners \
    [expr {[info exists port_hold_reference] ? $port_hold_reference : "top"}]
}
report_stage $flow_dir/6_3_before_eco.rpt
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
set margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
set calls [expr {[info exists eco_repair_calls] ? $eco_repair_calls : 1}]
for {set call 1} {$call <= $calls} {incr call} {
  puts "routed repair: call $call of $calls"
  routed_repair $platform/rcx_patterns.rules $bottom_layer $top_layer $margin $eco_setup_margin $hold_options
}
check_placement

write_db $flow_dir/6_3_eco.odb
write_def $flow_dir/6_3_eco.def
