source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
set stage_dir [expr {[info exists ::env(FLOW_STAGE_DIR)] ? $::env(FLOW_STAGE_DIR) : $flow_dir}]
read_db $stage_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# congestion of the placement; overflow is recorded rather than stopped at
global_route -allow_congestion -congestion_report_file $stage_dir/5_congestion.rpt -verbose
write_db $stage_dir/5_global_route.odb
