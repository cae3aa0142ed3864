# Proof for the func exceptions into the synchronizers' first stages.
#
# In func the constraints bound the paths into the first stage of each lsd_sync at 714 ps without clock latency and
# drop their hold check; in shift they drop the hold check of the paths from clk_noc into them. These exceptions are
# written -to those pins, so besides the crossings that their reasons name they reach paths that the capturing clock
# launches itself: the synchronizer's own synchronous reset, from its reset distribution register. This session
# reads a mode's constraints without every exception that names the first stages, so that each path into them is
# timed as any other, and times the worst setup and hold path from a register of the capturing clock into each pin
# at one corner. It fails if such a path misses setup or hold, if only one of the two is found, if no exception or
# no pin is found, or if a pin has no single clock. In-clock paths that meet both checks without the exceptions are
# not relaxed by them, so the exceptions take away only the checks of the crossings.
#
# SYNC_SDC names the constraints to read (a mode's SDC; a made-up copy with a cut period is the bad input),
# SYNC_REPORT the report to write.
source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
set stage_dir [expr {[info exists ::env(FLOW_STAGE_DIR)] ? $::env(FLOW_STAGE_DIR) : $flow_dir}]
set report_file $::env(SYNC_REPORT)
file mkdir [file dirname $report_file]
read_db $stage_dir/final.odb

# the constraints less each exception that names the first stages
set pattern {u_egress.u_sync_*.sync_stage1*/D}
set kept {}
set dropped {}
set sdc [open $::env(SYNC_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_(max_delay|false_path|multicycle_path) } $line] &&
      ([string match {*-to $sync_inputs*} $line] || [string match {*sync_stage1*} $line])} {
    lappend dropped $line
    continue
  }
  lappend kept $line
}
close $sdc
if {[llength $dropped] == 0} {
  error "sync_paths: no exception names the first stages in $::env(SYNC_SDC)"
}
set copy [file rootname $report_file].sdc
set out [open $copy w]
puts $out [join $kept \n]
close $out

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_extraction $platform/rcx_patterns.rules [file rootname $report_file].spef

if {[sta::unit_scale time] != 1e-12} { error "sync_paths: the time unit is [sta::unit_scale time] s, not 1 ps" }
set pins [get_pins -quiet $pattern]
if {[llength $pins] == 0} { error "sync_paths: no pin matches $pattern" }

set out [open $report_file w]
puts $out "corner $corner, constraints $::env(SYNC_SDC) less these exceptions:"
foreach line $dropped { puts $out "  $line" }
puts $out "pin launch_capture_clock setup_slack_ps hold_slack_ps startpoint_setup startpoint_hold"
set failed 0
set in_clock 0
foreach pin $pins {
  set name [get_full_name $pin]
  set register [get_cells -of_objects $pin]
  set clocks [get_property [get_pins -of_objects $register -filter "direction == input && is_clock == 1"] clocks]
  if {[llength $clocks] != 1} {
    puts $out "$name no single clock ([llength $clocks] found) FAIL"
    incr failed
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set launch [all_registers -clock $clock]
  set setup [find_timing_paths -from $launch -to $pin -path_delay max]
  set hold [find_timing_paths -from $launch -to $pin -path_delay min]
  if {[llength $setup] == 0 && [llength $hold] == 0} {
    puts $out "$name $clock none none no in-clock path -"
    continue
  }
  incr in_clock
  set line "$name $clock"
  set ends {}
  foreach path [list $setup $hold] {
    if {[llength $path] == 0} {
      # a path that one check sees and the other does not cannot be judged
      append line " none"
      lappend ends -
      incr failed
      continue
    }
    # slack in the timer's time unit, picoseconds with the kit's Liberty (checked above)
    set slack [get_property $path slack]
    if {[get_property $path endpoint_clock] ne [get_property $path startpoint_clock]} {
      error "sync_paths: $name timed from [get_full_name [get_property $path startpoint_clock]], not $clock"
    }
    append line [format " %.1f" $slack]
    lappend ends [get_full_name [get_property $path startpoint]]
    if {$slack < 0} { incr failed }
  }
  puts $out "$line [join $ends { }]"
}
puts $out "pins [llength $pins], with in-clock paths $in_clock, failed $failed"
close $out
puts "sync_paths: pins [llength $pins], with in-clock paths $in_clock, failed $failed; see $report_file"
if {$failed > 0} { exit 1 }
