# the beat registers that take the west inputs straight from their pins
set captures {}
foreach cell [get_cells $port_registers_ahead] { dict set captures [get_full_name $cell] 1 }

# aim at the fast corner, where hold binds: the early arrival of the registers' mean less the lead
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] { lappend arrivals [get_property $pin arrival_min_rise] }
set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $port_register_lead}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# only nets of clk_core's ungated tree: a net behind a clock gate would gate the registers too
proc ungated_core {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return [expr {"clk_core" in [lmap port [$net getBTerms] { $port getName }]}] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated_core $inst]} continue
  lassign [$inst getLocation] x y
  lappend taps [list [[$inst findITerm Y] getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_min_rise]]
}
# the tree net whose cluster would come nearest the aim: a buffer of about 16 ps behind a wire of 0.001 ps/um2,
# from a net within reach that feeds fewer than four clusters
proc best_tap {taps x y aim used} {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y at
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    if {$length > $::port_register_reach || [dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 4} continue
    set miss [expr {abs($at + 0.001 * $length * $length + 16 - $aim)}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss] }
  }
  return [lindex $best 0]
}

# clusters of sixteen along the edge, each behind a buffer of its own
set members {}
foreach name [dict keys $captures] {
  lassign [[$block findInst $name] getLocation] x y
  lappend members [list $name $x $y]
}
set members [lsort -integer -index 1 $members]
set clusters {}
set used [dict create]
for {set start 0} {$start < [llength $members]} {incr start 16} {
  set chunk [lrange $members $start [expr {$start + 15}]]
  set x 0.0
  set y 0.0
  foreach member $chunk {
    set x [expr {$x + [lindex $member 1] / double([llength $chunk])}]
    set y [expr {$y + [lindex $member 2] / double([llength $chunk])}]
  }
  set tap [best_tap $taps $x $y $aim $used]
  if {$tap eq ""} { error "port registers: no tree net for the cluster at [expr {$x / $dbu}] [expr {$y / $dbu}]" }
  dict incr used [$tap getName]
  set pins {}
  foreach member $chunk {
    set clock_pin [[$block findInst [lindex $member 0]] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
    lappend pins [get_pins [lindex $member 0]/CLK]
  }
  set name port_clock_[llength $clusters]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name $name
  lappend clusters $chunk
}

estimate_parasitics -placement
set reached [lmap member $members { get_property [get_pins [lindex $member 0]/CLK] arrival_min_rise }]
puts [format "port registers: %d in %d clusters, aim %.1f ps, reached %.1f to %.1f ps" [llength $members] \
  [llength $clusters] $aim [tcl::mathfunc::min {*}$reached] [tcl::mathfunc::max {*}$reached]]
