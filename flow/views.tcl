source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/4_place.odb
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
read_sdc $views_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name lsd_stripe_$corner $flow_dir/abstract/lsd_stripe_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/abstract/lsd_stripe.lef
}
