# registers on the clk_core port paths, less those clocked ahead on purpose
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ahead {}
foreach inst [$block getInsts] {
  if {![info exists port_register_lead]} break
  foreach pattern $port_registers_ahead {
    if {[string match $pattern [$inst getName]]} { dict set ahead [$inst getName] 1 }
  }
}

proc port_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}
}

# through logic from the data inputs to the registers they reach, and back from the outputs to the registers that
# drive them, stopping at clock gates and at the partitions
proc port_register_names {ahead} {
  set block [ord::get_db_block]
  set names {}
  set seen {}
  set nets {}
  foreach port [concat [get_ports {pix_tdata* pix_tuser* pix_tlast pix_tvalid}]] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[port_flop $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} { dict set names [$inst getName] 1 }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach port [get_ports {pix_tready vc_irq* vc_status*}] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[port_flop $inst]} {
        dict set names [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        }
      }
    }
  }
  foreach cell [dict keys $ahead] { dict unset names $cell }
  return [dict keys $names]
}

# each register's arrival midway between early and late at the slow corner, and the mean over every register of
# the clock, as the port budgets and sign-off's port skew count them
source flow/port_budgets.tcl
set slow_corner [lindex $timing_corners 0]

proc slow_arrivals {names} {
  set arrivals {}
  foreach name $names {
    dict set arrivals $name [reference_mid_arrival [get_pins $name/CLK] clk_core $::slow_corner]
  }
  return $arrivals
}

proc slow_mean {} {
  return [mean_clock_arrival clk_core $::slow_corner]
}

# a port register whose slow-corner clock comes more than the aim ahead of that mean gets a leaf buffer in front of
# its clock pin, shared with the others of its clock net; the tree puts the status registers beside their north pins
# on a short branch some 35 ps ahead, where sign-off allows 5% of the period. On a routed design one round is judged
# on extracted wires, and the caller places and routes the buffers
set names [port_register_names $ahead]
set routed [expr {[info exists port_balance_routed] && $port_balance_routed}]
set balance_rounds [expr {$routed ? 1 : 3}]
set balance_prefix [expr {$routed ? "port_balance_routed" : "port_balance"}]
set aim [expr {$routed && [info exists port_skew_routed_aim] ? $port_skew_routed_aim : $port_skew_aim}]
set port_balance_nets {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals [slow_arrivals $names]
  set values [dict values $arrivals]
  set mean [slow_mean]
  set early [dict create]
  dict for {name at} $arrivals {
    if {$at < $mean - $aim} {
      dict lappend early [[[$block findInst $name] findITerm CLK] getNet] $name
    }
  }
  puts [format "port balance round %d: %d port registers, registers' mean %.1f ps, %.1f to %.1f ps, %d early on %d nets" $round \
    [llength $names] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength [concat {*}[dict values $early]]] [dict size $early]]
  if {[dict size $early] == 0} break

  dict for {net members} $early {
    set times [lmap name $members { dict get $arrivals $name }]
    puts [format "  %d on %s, %.1f to %.1f ps, such as %s" [llength $members] [$net getName] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lindex $members 0]]
    set x 0.0
    set y 0.0
    foreach name $members {
      lassign [[$block findInst $name] getLocation] member_x member_y
      set x [expr {$x + $member_x / double([llength $members]) / $dbu}]
      set y [expr {$y + $member_y / double([llength $members]) / $dbu}]
    }
    if {$routed && $::port_balance_count == 0} { global_route -start_incremental }
    set buffer ${balance_prefix}_${round}_[incr ::port_balance_count]
    lappend port_balance_nets [$net getName]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap name $members { get_pins $name/CLK }] \
      -location [list $x $y] -buffer_name $buffer -net_name $buffer
    lappend port_balance_nets [[[[$block findInst [lindex $members 0]] findITerm CLK] getNet] getName]
  }
  if {$balance_rounds > 1} { estimate_parasitics -placement }
}
