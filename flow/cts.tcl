source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $timing_corners
source flow/libraries.tcl
source flow/report.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -keep_sizing_vt $keep_threshold
repair_settings

# clock wires priced as they will be routed, on M5, not at the platform's average
set_wire_rc -clock -layer $clock_wire_layer

# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their registers;
# their clock pins come off now and go onto the register tree once it is built
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "lsd_stripe"} continue
  set pin [$inst findITerm clk]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}

# tree; a bound on skew keeps the tree from skewing registers on purpose, which later repair pays for in hold cells
set tree_options {}
if {[info exists clock_max_skew]} { lappend tree_options -max_skew $clock_max_skew }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
report_cts -out_file $flow_dir/5_cts_tree.rpt

# each clock gate must drive a tree of its own, not its registers straight
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] \
      -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    incr gated
  }
}
puts "clock gates given a leaf buffer after the tree: $gated"

# the nets of a clock tree below a net that drive registers, with their driving buffer
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { lappend leaves [list $net [$pin getInst]] }
    }
  }
  return $leaves
}

# the tree net that feeds a net's buffer, or nothing where a clock gate or the root drives the net
proc tree_net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set above [[[$iterm getInst] findITerm A] getNet]
      if {$above ne "NULL"} { return $above }
    }
  }
  return ""
}

# each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf
# of its clock gate's tree, or sram_clock_levels levels of buffers above that leaf where buffers drive those
# nets, so that it is clocked with the registers or ahead of them by those levels
foreach sram $srams {
  lassign $sram pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list [[$driver findITerm A] getNet] $distance] }
  }
  set net [lindex $best 0]
  set levels [expr {[info exists sram_clock_levels] ? $sram_clock_levels : 1}]
  for {set level 1} {$level < $levels} {incr level} {
    set above [tree_net_above $net]
    # a clock gate's own output is not tapped: its small cell would drive the SRAM's wire as well
    if {$above eq "" || [tree_net_above $above] eq ""} break
    set net $above
  }
  set name [[$pin getInst] getName]
  $pin connect $net
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu + $side * $sram_buffer_offset}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts "$name clocked from [$net getName]"
}

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $flow_dir/5_cts_clock.rpt

# port registers ahead of the tree, and scan chains in the order of the tree
if {[info exists port_register_lead]} {
  source flow/port_registers.tcl
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
if {[info exists copy_balance_aim]} {
  source flow/copy_balance.tcl
}
if {[info exists port_skew_aim]} {
  source flow/port_balance.tcl
}
if {[info exists scan_order_bin]} {
  source flow/scan_order.tcl
  estimate_parasitics -placement
}

# setup and hold on the tree, hold at both corners
set hold_options {}
if {[info exists hold_padding] && !$hold_padding} { lappend hold_options -hold_missed_only }
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

estimate_parasitics -placement
write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
report_clock_tree $flow_dir/5_cts_clock.rpt
report_stage $flow_dir/5_cts.rpt
