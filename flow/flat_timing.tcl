# cells and SRAMs alone: the partitions are read as their netlists, not as their timing views
set design flat
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
source flow/libraries.tcl
source flow/lef.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
set report_dir $::env(FLAT_REPORT_DIR)
set label ${mode}_$corner

# netlists, linked with the hierarchy so that each copy's SPEF finds its instance
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -hier $level
set copies [lmap cell [get_cells -filter "is_hierarchical == 1" *] { get_full_name $cell }]

# extracted wires of each level, the partition's under each copy
set read {}
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  lappend read $path
}

# constraints of the mode against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# the partition's SRAM derates hold flat as well, since their view is typical only
if {$level ne "lsd_stripe"} {
  set sdc [open constraints/lsd_stripe.$mode.sdc]
  foreach line [split [read $sdc] \n] {
    if {[string match set_timing_derate*get_lib_cells* $line]} { eval $line }
  }
  close $sdc
}

# output ports that the mode declares false; an endpoint that no signal reaches is a constant or lies behind
# a false path from a port, so only those reached and never required count as unconstrained
set excepted {}
set sdc [open constraints/$level.$mode.sdc]
foreach {match ports} [regexp -all -inline {set_false_path -to (\[get_ports [^\]]+\])} [read $sdc]] {
  foreach port [subst $ports] { lappend excepted [get_full_name $port] }
}
close $sdc
set unconstrained {}
set unreached 0
set excepted_count 0
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {[get_property $pin slack_max] ne "INF"} {
    set group [lindex [split [get_full_name $pin] /] 0]
    set group [expr {$group in $copies ? $group : "own"}]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack ne "INF" && (![dict exists $worst $group $side] || $slack < [dict get $worst $group $side])} {
        dict set worst $group $side $slack
      }
    }
    continue
  }
  if {[get_property $pin arrival_max] eq "-INF"} {
    incr unreached
  } elseif {[get_full_name $pin] in $excepted} {
    incr excepted_count
  } else {
    lappend unconstrained [get_full_name $pin]
  }
}

# drivers without parasitics, less those whose net has no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}

# figures of the session
set out [open $report_dir/flat_$label.rpt w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "copies [llength $copies] [join $copies]"
puts $out "spef_read [llength $read] [join $read]"
puts $out "instances [llength [get_cells *]]"
puts $out "unannotated_drivers [llength $unannotated]"
puts $out "dangling_drivers $dangling"
puts $out "unconstrained_endpoints [llength $unconstrained]"
puts $out "unreached_endpoints $unreached"
puts $out "false_path_outputs $excepted_count"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
dict for {group sides} $worst {
  if {[dict size $sides] < 2} continue
  puts $out [format "level_slack %s setup %.1f hold %.1f" $group [dict get $sides max] [dict get $sides min]]
}

# worst paths across a partition's edge, one an endpoint
set edges {}
foreach copy $copies { lappend edges {*}[get_pins $copy/*] }
if {[llength $edges]} {
  foreach side {max min} {
    foreach path [find_timing_paths -through $edges -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
      puts $out [format "crossing_%s %.1f %s %s" $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach name $unannotated { puts $out "unannotated $name" }
foreach name $unconstrained { puts $out "unconstrained $name" }
close $out

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/paths_$label.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/paths_$label.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report_dir/paths_$label.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report_dir/paths_$label.rpt
if {[llength $edges]} {
  report_checks -through $edges -path_delay max -fields {slew cap fanout} -digits 1 >> $report_dir/paths_$label.rpt
  report_checks -through $edges -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/paths_$label.rpt
}

# clock tree, once a corner: the arrival at the registers and on the worst paths, and at each SRAM against
# the registers that feed it
if {$mode eq "func"} {
  report_clock_tree $report_dir/clock_$corner.rpt
  report_clock_skew -setup -digits 1 >> $report_dir/clock_$corner.rpt
  report_clock_skew -hold -digits 1 >> $report_dir/clock_$corner.rpt

  proc clock_pin {pin} {
    lindex [get_pins -of_objects [get_cells [get_full_name [$pin instance]]] -filter "is_register_clock == 1"] 0
  }

  # capture less launch arrival on each path, on the side that the check takes; clock gates' enables are
  # left out, since the plan clocks their flops early on purpose
  set out [open $report_dir/clock_$corner.fig w]
  foreach side {max min} property {arrival_max_rise arrival_min_rise} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
      set launch [clock_pin [get_property $path startpoint]]
      set capture [clock_pin [get_property $path endpoint]]
      if {$launch eq "" || $capture eq "" || [string match ICG* [get_property [$capture instance] ref_name]]} continue
      set clock [get_name [lindex [get_property $capture clocks] 0]]
      if {$clock ni [lmap launched [get_property $launch clocks] { get_name $launched }]} continue
      set skew [expr {[get_property $capture $property] - [get_property $launch $property]}]
      set against [expr {$side eq "max" ? -$skew : $skew}]
      if {![dict exists $worst $clock] || $against > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $against $skew [get_full_name $launch] [get_full_name $capture]]
      }
    }
    dict for {clock figures} $worst {
      lassign $figures against skew launch capture
      puts $out [format "path_skew %s %s %.1f %s %s" $clock $side $skew $launch $capture]
    }
  }

  # late arrival at the top's own registers and at each copy's, for the difference between the levels
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      set group [lindex [split [get_full_name $pin] /] 0]
      dict lappend arrivals [expr {$group in $copies ? $group : "own"}] [get_property $pin arrival_max_rise]
    }
    dict for {group values} $arrivals {
      set values [lsort -real $values]
      puts $out [format "level_latency %s %s %d min %.1f mean %.1f max %.1f" [get_name $clock] $group [llength $values] \
        [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
  }

  # SRAM clock pins against their feeding registers, late side; offset is the SRAM's arrival less their mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_cells $name]
    set clock [get_pins $name/clk]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set feeding [lmap pin [get_fanin -to $inputs -startpoints_only] {
      expr {[get_property $pin is_register_clock] ? [get_property $pin arrival_max_rise] : [continue]}
    }]
    if {![llength $feeding]} continue
    set feeding [lsort -real $feeding]
    set mean [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]
    set late [get_property $clock arrival_max_rise]
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs {
      expr {[get_property $pin slack_min] eq "INF" ? [continue] : [get_property $pin slack_min]}
    }]]
    puts $out [format "sram %s clock_ps %.1f early_ps %.1f registers %d min %.1f mean %.1f max %.1f offset_ps %.1f hold_slack_ps %.1f" \
      $name $late [get_property $clock arrival_min_rise] [llength $feeding] [lindex $feeding 0] $mean \
      [lindex $feeding end] [expr {$late - $mean}] $hold]
  }
  close $out
}
