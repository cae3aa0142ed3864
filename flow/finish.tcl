source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/6_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fillers in every gap, joined to the rails
filler_placement $fillers
global_connect
check_placement

# the routed database for sign-off and later ECO rounds, written before extraction
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_sdc $flow_dir/final.sdc
write_verilog $flow_dir/final.v

# figures on extracted wires
read_extraction $platform/rcx_patterns.rules $flow_dir/final.spef
if {[info exists port_budgets_at_corner_means] && $port_budgets_at_corner_means} {
  source flow/port_budgets.tcl
  port_budgets_at_corner_means $sdc_func {*}$timing_corners
}
drt::check_drc -output_file $flow_dir/6_3_drc.rpt
report_clock_tree $flow_dir/6_3_clock.rpt
report_stage $flow_dir/6_3_final.rpt
