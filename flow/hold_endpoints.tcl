# hold cells of a routed level, each counted at the first pin that its chain of hold cells ends at, and the pins
# with the most: a report for the run records, not a check; a cell that feeds a tree (scan_en) counts at one of its pins
# HOLD_DB names the database, HOLD_OUT the report
source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# the pins beyond a hold cell's output, through further hold cells
proc endpoints {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend found {*}[endpoints $load]
    } else {
      lappend found "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend found "port [$bterm getName]" }
  return $found
}

# each hold cell is counted once, at the first endpoint of its chain
set classes {
  {merge word store scan input} {u_merge.g_word*/SI}
  {other scan input} {*/SI}
  {West port register data} {u_ingress.skid_beat*/D u_ingress.head_beat*/D}
  {other register data} {*/D}
  {other cell or SRAM pin} {*/*}
  {output port} {{port *}}
}
set counts [dict create]
set by_pin [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set pin [lindex [endpoints $inst] 0]
  set class "none"
  foreach {name patterns} $classes {
    foreach pattern $patterns {
      if {$class eq "none" && [string match $pattern $pin]} { set class $name }
    }
  }
  dict incr counts $class
  dict incr by_pin $pin
}
set out [open $::env(HOLD_OUT) w]
puts $out "hold cells $total"
dict for {class count} $counts { puts $out "$class $count" }
set ranked {}
dict for {pin count} $by_pin { lappend ranked [list $pin $count] }
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 9] { puts $out "most at [lindex $entry 0]: [lindex $entry 1]" }
close $out
puts "hold cells $total by endpoint written to $::env(HOLD_OUT)"
