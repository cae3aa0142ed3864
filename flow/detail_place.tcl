source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/4_2_stitch.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# port buffers, electrical repair and setup repair at the slow corner, ideal clocks
estimate_parasitics -placement
buffer_ports -inputs -outputs

# ports that func holds by case analysis get no buffer above, yet scan_en reaches every scan flop
foreach port $case_ports {
  insert_buffer -buffer_cell $case_port_buffer -net [get_nets $port] -buffer_name ${port}_port
}
repair_design
repair_timing -setup

# legalize
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def

# figures at placement
source flow/report.tcl
report_placement $flow_dir/4_place.rpt
