source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/final.odb
file mkdir $flow_dir/abstract

# constraints without the driving cells, which the model would count into every arc
set kept {}
set sdc [open $sdc_func]
foreach line [split [read $sdc] \n] {
  if {![string match set_driving_cell* $line]} { lappend kept $line }
}
close $sdc
set views_sdc $flow_dir/abstract/views_$corner.sdc
set out [open $views_sdc w]
puts $out [join $kept \n]
close $out

# timing of the built tree on extracted wires
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name lsd_stripe_$corner $flow_dir/abstract/lsd_stripe_$corner.lib

# layout, netlist, parasitics and constraints once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/abstract/lsd_stripe.lef
  write_verilog $flow_dir/abstract/lsd_stripe.v
  write_spef $flow_dir/abstract/lsd_stripe.spef
  write_sdc $flow_dir/abstract/lsd_stripe.sdc
}
