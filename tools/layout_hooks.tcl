# the layout tool's own settings and steps, called by the stage scripts under flow/

# a near miss on a core with room is worth more area than the repair's default price allows: at the default
# it stopped with 14,400 um2 free and the partition 27 ps short at placement
proc repair_settings {} {
  set_opt_config -area_per_period 20
  if {[info exists ::keep_logic] && $::keep_logic} { set_opt_config -keep_logic 1 }
}

# setup and hold repair on extracted wires of the routed database, each round routed and extracted again and
# taken back if it made timing worse
proc routed_repair {rules bottom_layer top_layer hold_margin setup_margin {hold_options {}}} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin -hold_args $hold_options \
    -setup_margin $setup_margin -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
