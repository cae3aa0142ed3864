source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/3_scan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven at the slow corner, pins already placed
global_placement -timing_driven -skip_io -density $place_density

write_db $flow_dir/4_1_global.odb
write_def $flow_dir/4_1_global.def
