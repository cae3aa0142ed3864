source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "$flow_dir/final.odb"}]
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
set report_dir [expr {[info exists ::env(FLOW_REPORT_DIR)] ? $::env(FLOW_REPORT_DIR) : $flow_dir}]
set modes {func shift}
set shown 20
read_db $database
set block [ord::get_db_block]

# one mode a session, since a session can't take its constraints back; the parent session runs this part
# for each mode. An object query that matches nothing is only a warning of read_sdc, so the read's own
# output is kept and its "not found" warnings counted
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
  set ::clock_tree_built 1
  with_output_to_variable warnings { read_sdc $constraints/$design.$mode.sdc }
  set_propagated_clock [all_clocks]
  set unmatched [lsearch -all -inline [split $warnings \n] "*not found*"]

  # output ports that the mode declares false; an endpoint that no signal reaches is a constant or lies
  # behind a false path from a port, so only those reached and never required count as unconstrained
  set excepted {}
  set sdc [open $constraints/$design.$mode.sdc]
  foreach {match ports} [regexp -all -inline {set_false_path -to (\[get_ports [^\]]+\])} [read $sdc]] {
    foreach port [subst $ports] { lappend excepted [get_full_name $port] }
  }
  close $sdc
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  set unconstrained {}
  set unreached 0
  set excepted_count 0
  foreach pin $endpoints {
    if {[get_property $pin slack_max] ne "INF"} continue
    if {[get_property $pin arrival_max] eq "-INF"} {
      incr unreached
    } elseif {[get_full_name $pin] in $excepted} {
      incr excepted_count
    } else {
      lappend unconstrained [get_full_name $pin]
    }
  }

  set out [open $report_dir/6_4_integrity_$mode.rpt w]
  puts $out "endpoints [llength $endpoints]"
  puts $out "unconstrained_endpoints [llength $unconstrained]"
  puts $out "unreached_endpoints $unreached"
  puts $out "false_path_outputs $excepted_count"
  puts $out "unmatched_constraints [llength $unmatched]"
  foreach name [lrange $unconstrained 0 $shown-1] { puts $out "unconstrained $name" }
  foreach line [lrange $unmatched 0 $shown-1] { puts $out "unmatched $line" }
  close $out
  exit
}

# a copy with a fault of each kind, for the check's bad-input run: one macro moved onto another and one
# past the core's edge, the wires of one routed net removed, one cell's power and one macro's ground pin taken off their nets, and each
# mode's constraints with a pin that does not exist and one register's clock stopped
if {[info exists ::env(FLOW_BAD_DIR)]} {
  set bad_dir $::env(FLOW_BAD_DIR)
  file mkdir $bad_dir
  set macros [lsort -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [$inst getName] $inst] : [continue]}
  }]]
  lassign $macros first second
  set moved [lindex $second 1]
  set status [$moved getPlacementStatus]
  $moved setPlacementStatus PLACED
  $moved setLocation {*}[[lindex $first 1] getLocation]
  $moved setPlacementStatus $status
  puts "bad copy: [lindex $second 0] moved onto [lindex $first 0]"
  set pushed [lindex $macros 2 1]
  set core [$block getCoreArea]
  $pushed setPlacementStatus PLACED
  $pushed setLocation [expr {[$core xMax] - [[$pushed getMaster] getWidth] / 2}] [lindex [$pushed getLocation] 1]
  $pushed setPlacementStatus UNPLACED
  puts "bad copy: [$pushed getName] pushed past the core's east edge and unplaced"

  set routed ""
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
      set routed $net
      break
    }
  }
  if {$routed eq ""} { error "bad copy: $database has no routed signal net" }
  odb::dbWire_destroy [$routed getWire]
  puts "bad copy: wires of [$routed getName] removed"

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "POWER"} {
        $pin disconnect
        puts "bad copy: [$inst getName] [[$pin getMTerm] getName] taken off its net"
      }
    }
    break
  }
  set macro [lindex $macros end 1]
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getSigType] eq "GROUND"} {
      $pin disconnect
      puts "bad copy: [$macro getName] [[$pin getMTerm] getName] taken off its net"
    }
  }
  write_db $bad_dir/final.odb

  # the first register in name order whose data pin is timed, so that stopping its clock leaves the pin
  # reached and never required
  set ::clock_tree_built 1
  read_sdc $constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  foreach name [lsort [lmap pin [all_registers -edge_triggered -data_pins] { get_full_name $pin }]] {
    if {[string match */D $name] && [get_property [get_pins $name] slack_max] ne "INF"} break
  }
  set clock [get_full_name [get_pins -of_objects [get_cells [file dirname $name]] -filter "is_register_clock == 1"]]
  foreach mode $modes {
    file copy -force $constraints/$design.$mode.sdc $bad_dir/$design.$mode.sdc
    set out [open $bad_dir/$design.$mode.sdc a]
    puts $out "\nset_case_analysis 0 \[get_pins {$clock}\]"
    puts $out "set_false_path -to \[get_pins {missing_register/D}\]"
    close $out
  }
  puts "bad copy: clock stopped at $clock, a constraint on missing_register/D"
  exit
}

# macros: placed, on the manufacturing grid, inside the core and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} { dict lappend illegal $name "status $status" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { dict lappend illegal $name "off the grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    dict lappend illegal $name "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      dict lappend illegal $name "overlaps [$other getName]"
    }
  }
}

# supplies: each power and ground pin on a net of its kind, and no instance without either
set open [dict create]
foreach inst [$block getInsts] {
  set kinds {}
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    lappend kinds $kind
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { dict lappend open [$inst getName] [[$pin getMTerm] getName] }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $kinds} { dict lappend open [$inst getName] "no $kind pin" }
  }
}

# signal nets of two or more pins without wires; the supply nets are special and left out
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# endpoints and constraints of each mode, from a session of its own
set unconstrained 0
set unmatched 0
set details {}
foreach mode $modes {
  set ::env(FLOW_MODE) $mode
  file delete $report_dir/6_4_integrity_$mode.rpt
  exec [info nameofexecutable] -exit -no_splash -threads $::env(FLOW_THREADS) flow/integrity.tcl \
    > $report_dir/6_4_integrity_$mode.log 2>@1
  set part [open $report_dir/6_4_integrity_$mode.rpt]
  set figures [dict create]
  foreach line [split [string trimright [read $part]] \n] {
    regexp {^(\S+) (.*)$} $line -> key value
    if {$key in {unconstrained unmatched}} {
      lappend details "$key $mode $value"
    } else {
      dict set figures $key $value
    }
  }
  close $part
  incr unconstrained [dict get $figures unconstrained_endpoints]
  incr unmatched [dict get $figures unmatched_constraints]
  lappend details [concat mode $mode {*}$figures]
}
unset ::env(FLOW_MODE)

set out [open $report_dir/6_4_integrity.rpt w]
puts $out "unconstrained_endpoints $unconstrained"
puts $out "unmatched_constraints $unmatched"
puts $out "illegal_macros [dict size $illegal]"
puts $out "unconnected_supplies [dict size $open]"
puts $out "unrouted_nets [llength $unrouted]"
puts $out "checked macros [llength $macros] instances [llength [$block getInsts]] signal_nets $signal_nets"
foreach line [lsort $details] { puts $out $line }
foreach name [lrange [dict keys $illegal] 0 $shown-1] { puts $out "illegal_macro $name [join [dict get $illegal $name] {, }]" }
foreach name [lrange [dict keys $open] 0 $shown-1] { puts $out "unconnected_supply $name [join [dict get $open $name] {, }]" }
foreach name [lrange $unrouted 0 $shown-1] { puts $out "unrouted_net $name" }
close $out
