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
lassign [split $signal_layers -] bottom_layer top_layer

# port registers that the routed tree clocks too far ahead of the mean, judged on extracted wires since the tree
# stage's estimate put revision B's ingress control 10 ps ahead where sign-off found 36; the balance starts an
# incremental global route before its first buffer, which is placed with every other cell held, and the clock nets
# are routed again; this comes ahead of both modes' routed repair
if {[info exists port_skew_aim]} {
  set port_balance_routed 1
  set ::port_balance_count 0
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source flow/port_balance.tcl
  if {$::port_balance_count > 0} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_balance_routed* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach name [lsort -unique $port_balance_nets] {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_iterations -output_drc $flow_dir/6_3_balance_drc.rpt -verbose 1
    read_extraction $platform/rcx_patterns.rules $flow_dir/6_3_before_shift.spef
  }
}

if {[info exists port_budgets_at_corner_means] && $port_budgets_at_corner_means} {
  source flow/port_budgets.tcl
  port_budgets_at_corner_means $sdc_shift {*}$timing_corners \
    [expr {[info exists port_hold_reference] ? $port_hold_reference : "top"}]
}
report_stage $flow_dir/6_3_before_shift.rpt
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
routed_repair $platform/rcx_patterns.rules $bottom_layer $top_layer $hold_margin 0 $hold_options
check_placement

write_db $flow_dir/6_3_eco_shift.odb
write_def $flow_dir/6_3_eco_shift.def
read_extraction $platform/rcx_patterns.rules $flow_dir/6_3_eco_shift.spef
report_stage $flow_dir/6_3_eco_shift.rpt
