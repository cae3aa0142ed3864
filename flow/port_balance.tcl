# registers on the clk_core port paths, less those clocked ahead on purpose
set ahead {}
foreach cell [get_cells -quiet $port_registers_ahead] { dict set ahead [get_full_name $cell] 1 }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_register_names {ahead} {
  set names {}
  set pins [concat \
    [all_fanout -from [get_ports {pix_tdata* pix_tuser* pix_tlast pix_tvalid}] -endpoints_only -flat] \
    [all_fanin -to [get_ports {pix_tready vc_irq* vc_status*}] -startpoints_only -flat]]
  foreach pin $pins {
    if {[catch {get_cells -quiet -of_objects $pin} cells] || [llength $cells] != 1} continue
    if {![string match {*DFF*} [get_property $cells ref_name]] && ![string match {SDF*} [get_property $cells ref_name]]} continue
    set cell [get_full_name $cells]
    if {[dict exists $ahead $cell]} continue
    dict set names $cell 1
  }
  return [dict keys $names]
}

proc slow_arrivals {names} {
  set arrivals {}
  foreach name $names { dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise] }
  return $arrivals
}

# a register whose slow-corner clock comes more than port_skew_aim ahead of the mean gets a leaf buffer of its own
# in front of its clock pin, shared with the others of its clock net; the tree puts the status registers beside
# their north pins on a short branch some 35 ps ahead, where sign-off allows 5% of the period
set names [port_register_names $ahead]
for {set round 0} {$round < 3} {incr round} {
  set arrivals [slow_arrivals $names]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early [dict create]
  dict for {name at} $arrivals {
    if {$at < $mean - $port_skew_aim} {
      dict lappend early [[[$block findInst $name] findITerm CLK] getNet] $name
    }
  }
  puts [format "port balance round %d: %d registers, mean %.1f ps, %.1f to %.1f ps, %d early on %d nets" $round \
    [llength $names] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength [concat {*}[dict values $early]]] [dict size $early]]
  if {[dict size $early] == 0} break

  dict for {net members} $early {
    set x 0.0
    set y 0.0
    foreach name $members {
      lassign [[$block findInst $name] getLocation] member_x member_y
      set x [expr {$x + $member_x / double([llength $members]) / $dbu}]
      set y [expr {$y + $member_y / double([llength $members]) / $dbu}]
    }
    set buffer port_balance_${round}_[incr ::port_balance_count]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap name $members { get_pins $name/CLK }] \
      -location [list $x $y] -buffer_name $buffer -net_name $buffer
  }
  estimate_parasitics -placement
}
